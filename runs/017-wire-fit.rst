Run 017: release 1.0 rebuilt for the wire fit, and global route against the routed wires
========================================================================================

Release 1.2 fits the flow's signal wire values to this block's own
extraction. The routed database for that fit is release 1.0's, so we
rebuilt it with ``make final lef THREADS=12`` in a fresh clone of 4baaff6,
whose flow is that of 3245984. Every stage's figures equal runs 013, 015
and 016 (``FLW-0007 Cells 9760 um2``, ``Inserted 1928 hold buffers`` at the
tree, ``Inserted 3268 hold buffers`` at global route, markers down to 0,
and ``slow corner: setup WNS 8.7 ps ... hold WNS 4.9 ps``, ``fast corner:
... hold WNS 1.3 ps`` at the end). This machine is slower than run 016's:
global placement took 17 minutes, global route 45 and detailed route 66 at a
32.5 GB peak, against 11, 22.5 and 38.

The same build gave release 1.1's reference views for 1.2.
runs/015-handoff/qe_engine.lef is the abstract of this final database (the
ECO of 1.1 moved no pin), and runs/015-handoff/qe_engine_outline.def holds
the die, rows, pins and macros of its floorplan (scripts/outline_def.tcl).
``scripts/compare_handoff.py`` finds the LEF and the pin list of this build
equal to the committed ones in every line but their source lines, and fails
on a copy with ``in_tdata[0]`` moved one track. A sign-off frozen check
with that DEF as its start passed ports, pins, pin order and outline (4 of
4) on the floorplan.

The fit
-------

``make wire-rc-fit`` joined 75,881 signal nets of 5_1_grt.odb and
5_route.odb and wrote flow/wire_rc.tcl. The global routes are 13% longer
than the routed wires. The fit mostly takes M2 down (C 0.185 to 0.141 fF/um,
R 46 to 25 ohm/um) and M7 up (C +27.5%, on 8,281 um only). The mean error
of a net's wire C falls from +0.160 to +0.069 fF, and for the 38,009 nets
under 2 um from +0.115 to +0.081 fF, which is still +147% of their
extracted C. A linear per-layer fit cannot take out that bias of the short
nets, which comes from pin access and vias rather than from wire per um.
runs/017-wire-fit/fit_report.txt gives every layer and length bin.

Estimates against the routed wires
----------------------------------

``make wire-rc-compare`` timed the worst 20 hold and setup endpoints of
each clock, in both modes at SS, TT and FF, on 5_1_grt.odb with the kit's
values (a) and with the fitted ones (b), and the same endpoints on
5_route.odb with its SPEF. This is the netlist before any post-route
change. Routed minus estimated slack, clk_core (runs/017-wire-fit/compare_summary.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - (a) kit: mean, sd, min
     - (b) fit: mean, sd, min
   * - func SS hold
     - +0.01, 5.41, -15.65 ps
     - +0.41, 4.55, -12.69 ps
   * - func TT hold
     - +0.40, 2.03, -3.82 ps
     - +0.55, 3.14, -10.30 ps
   * - func FF hold
     - -0.07, 1.08, -2.17 ps
     - -0.28, 2.12, -5.76 ps
   * - shift FF hold
     - +1.16, 1.45, -1.33 ps
     - +0.90, 2.04, -3.83 ps
   * - func SS setup
     - +5.22, 10.75, -16.20 ps
     - -11.16, 9.43, -26.78 ps
   * - func FF setup
     - +2.41, 1.26, +0.36 ps
     - -11.12, 2.74, -16.20 ps

Over all 480 endpoints the kit values give a mean change of +1.45 ps (sd
4.58) and the fit -1.99 ps (sd 6.55). The fit also moves the estimated mean
clk_core arrival 7 to 9 ps earlier, while both estimates lie 25 to 33 ps
above the routed arrival (289.1 ps at SS).

The endpoints that are worst on the estimate sit at global route's 10 ps
repair wall, so they show little mean change. The endpoints that are worst
once routed tell the other story (second table of the summary):

.. list-table::
   :header-rows: 1

   * - Worst 20 routed, clk_core
     - (a) kit: mean, min
     - (b) fit: mean, min
   * - func SS hold
     - -7.40, -27.56 ps
     - -5.90, -18.85 ps
   * - func TT hold
     - -7.28, -22.35 ps
     - -5.63, -14.87 ps
   * - func FF hold
     - -10.00, -19.02 ps
     - -8.16, -14.24 ps
   * - func SS setup
     - -7.41, -16.20 ps
     - -20.97, -33.67 ps

These reproduce run 014's losses (-27.6 ps at SS, -19.0 at FF) on the
routed database before any post-route change, so that loss is not an effect
of comparing with the final database. The fit takes about 1.5 to 2 ps off
the mean hold loss at those endpoints and narrows its worst case, but makes
setup read 13 to 21 ps better than routed at SS and FF, more than the 8.7
ps of setup room that 1.0 has. A session with only M2 to M4 fitted gave
much the same setup error, so the lower M2 values, which correct the short
nets' stub bias, make longer data paths read too fast. flow/wire_rc.tcl is
committed and global route uses it, but with these figures the next layout
must be judged at global route with it and without it before its values
are kept, and the global-route hold margin of 11 ps does not cover a mean
loss of 6 to 10 ps at the worst routed endpoints.

Hold cells by class
-------------------

scripts/hold_classes.tcl on 6_final.odb counts each hold or delay cell once,
by what its buffer chain reaches first: a port, a macro data input, a scan
flop's SI, or other logic.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area
   * - Ports
     - 744
     - 54.2 um2
   * - Macro data inputs
     - 619
     - 45.1 um2
   * - Scan path, Q to SI
     - 5,110
     - 372.5 um2
   * - Other functional paths
     - 1,241
     - 90.5 um2

Scan paths take two thirds. The chains are stitched in nearest-neighbour
order, so most Q to SI paths are a few um of wire with no logic, and their
launch and capture flops often sit on different leaves of the tree, whose
arrivals differ by up to 40 ps. The 1.1 ECO added 253 cells, 94 of them at
macro inputs (Gorham-QE integration notes, section Release 1.1).

Not done
--------

The hold ECO of 1.1 was not rebuilt on this database (its make was stopped
with the session's other runs), so its 253 cells are not classed by path.
