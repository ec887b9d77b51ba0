Run 015: release 1.0 rebuilt, and the hold ECO signed off as release 1.1
=========================================================================

Release 1.0 hands over +1.29 ps of hold at FF and +4.9 ps at SS. The chip
times the engine flat, and flat timing can read a block's inner hold 4 to 6
ps worse than the block's own run, so release 1.1 is to hold at least +6 ps
at SS, TT and FF in both modes. Run 014 built the hold ECO (eco/) and its
first attempt left one schedule SRAM input at +1.29 ps. This run rebuilds
1.0 on a new machine and routes the ECO's third attempt, which reads the
SPEF again before it gives the endpoints that repair_timing leaves their
own delay cells.

How the run was made
--------------------

The checkout was a clean one of 3f4e56e, with the build folder a link to an
empty folder and 12 threads throughout. We ran ``make final``, then ``make
eco`` (with ``make views`` for 1.0 beside it), and then ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. The last found both databases built
and ran both sign-off configurations and every project check on them. This
is the same set of rules that one ``make signoff`` from an empty folder
runs, split over three invocations so that the ECO's own check could be
read before the sign-off started. Before ``make signoff`` the two rows of
signoff/pending were removed, because the ECO's own check had passed and a
row under which nothing fails must go. ``git diff 3245984 -- rtl constraints
flow`` is empty, and the Makefile's rules up to ``build/flow/6_final.odb``
are those of 3245984.

Rebuild of 1.0
--------------

Every stage's figures equal run 013's. The machine is faster than run 014's,
and ``make final`` took 93 minutes, detailed routing 34 of them instead of
77.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's lines, run 015 (equal in runs 013 and 014)
     - Time at 12 threads
   * - Synthesis to scan
     - ``FLW-0007 Cells 9760 um2, macros 9515 um2``; ``Swapped 13074 flops
       for scan flops``
     - 2.0, 0.3, 11.0, 1.0 and 0.9 min
   * - Clock tree
     - 621 clones; ``Leaf arrivals 288.8 to 392.0 ps``, then ``328.3 to
       368.2 ps``; ``Inserted 1928 hold buffers``; ``worst slack max 14.6``,
       ``worst slack min 1.6``; ``Design area 20401 um^2 55% utilization``
     - 4.3 min
   * - Global route
     - before repair ``-17.5`` and ``-6.4``; ``Inserted 3268 hold
       buffers``; after repair ``worst slack max 6.0``, ``worst slack min
       9.4``; ``Design area 20646 um^2``
     - 27.9 min
   * - Detailed route
     - markers 23,776, 3,554, 2,467, 84, 9, 9, 0; 32.2 GB peak
     - 34.1 min
   * - ECO and final
     - ``slow corner: setup WNS 8.7 ps ... hold WNS 4.9 ps``, ``fast
       corner: ... hold WNS 1.3 ps``; 4 threshold swaps
     - 2.4 and 2.2 min

The hold ECO, third attempt
---------------------------

The three attempts differ in how they find what is left to repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it adds
     - Result
   * - 1 (run 014, e1bfbd5)
     - repair_timing to 9 ps on the start's SPEF, functional then shift SDC
     - routed clean, hold +1.29 ps at FF at ``wd_in[100]``, which
       repair_timing named and passed over
   * - 2 (run 014, d7b49ab)
     - delay cells in front of each endpoint still under 9 ps in the
       resizer's own timing
     - that timing read no such endpoint, so the same 249 cells as attempt
       1; stopped before routing
   * - 3 (this run, c1c50be and 3f4e56e)
     - the same, after the SPEF and SDC are read again, so that every
       unchanged net has its extracted parasitics back
     - routed clean, hold +7.40 ps at FF

With the SPEF read again, the check found four endpoints that the
resizer's timing had read above the margin::

   [INFO RSZ-0046] Found 273 endpoints with hold violations.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100].
   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[49].
   [INFO FLW-0125] 1 delay cells before u_ingress.u_buffer0.u_macro/wd_in[14].
   [INFO FLW-0125] 1 delay cells before g_tile[7].u_tile.read_constant[11]$_DFF_P_/SI.
   [INFO FLW-0123] 253 cells added, listed in build/eco/added_cells.txt.
   [INFO FLW-0124] 504 nets lose their wires, listed in build/eco/rerouted_nets.txt.

repair_timing added 249 cells (``hold*``), although its RSZ-0032 lines
read ``Inserted 9 hold buffers`` and ``Inserted 1 hold buffers``. We count
the cells in the database, not those lines.

.. list-table::
   :header-rows: 1

   * - Step
     - Tool's lines
     - Time, peak memory
   * - Repair and placement
     - 253 BUFx2_ASAP7_75t_R added, no start cell moved or resized, largest
       legalising move 12.5 um; 504 nets lose their wires
     - 13.8 min, 13.8 GB
   * - Routing round 1
     - stopped in the first pass on ``DRT-1231 Pin
       g_tile\[3\].u_tile.register_a\[15\]$_DFF_P_/SE does not have access
       point``, the same pin as in run 014
     - 8.6 min, 31.8 GB
   * - Routing round 2, with that pin's net (``net10105``) routed again
     - markers 408, 93, 90, 2, 2, 0; ``The routing round left no markers``;
       505 nets rerouted in all
     - 18.3 min, 32.2 GB
   * - Extraction and timing
     - ``Every corner and mode meets setup and holds 6.5 ps of hold
       margin.``
     - 4.8 min, 6.5 GB

The ECO took 45 minutes. The DRT-1231 pin is a scan enable pin of an
unchanged flop whose net is not among the changed ones. It stops the first
round in both runs, and route.sh routes its net again in the second, as the
script intends. We have not found why the router loses that pin's access
point when nothing near it changed, and the first round costs 9 minutes.

.. list-table:: Our timing on extracted wires, worst of each mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func SS
     - 8.67
     - 8.33
     - 4.87
     - 14.96
   * - func TT
     - 134.39
     - 134.17
     - 4.93
     - 14.13
   * - func FF
     - 189.66
     - 189.43
     - 1.29
     - 7.40
   * - shift SS
     - 530.57
     - 530.53
     - 24.49
     - 24.87
   * - shift TT
     - 651.68
     - 651.66
     - 14.80
     - 15.96
   * - shift FF
     - 718.93
     - 718.90
     - 2.34
     - 7.40

The worst hold endpoint after the ECO is ``u_ingress.u_buffer1.u_macro/wd_in[6]``
at +7.40 ps at FF in both modes, the next +8.77 ps. Before the ECO the
worst 20 at FF in the functional mode ranged from +1.29 to +5.18 ps. The
four endpoints that the third attempt found moved as follows (hold at FF,
setup at SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold, 1.0
     - Hold, 1.1
     - Setup, 1.0
     - Setup, 1.1
   * - ``u_schedule.u_macro/wd_in[100]``
     - 1.29
     - 14.89
     - 617.61
     - 586.61
   * - ``u_schedule.u_macro/wd_in[49]``
     - 7.78
     - 21.76
     - 608.29
     - 576.14
   * - ``u_buffer0.u_macro/wd_in[14]``
     - 2.34
     - 42.15
     - 344.35
     - 245.34
   * - ``g_tile[7]`` ``read_constant[11]`` SI
     - 8.97
     - 25.65
     - 744.87
     - 708.29

runs/015-eco-timing/ holds, for each mode and corner, the worst 20 hold
endpoints of each clock before and after the ECO, the worst 20 setup
endpoints after it, and the worst setup and hold path of each clock after
it (our timing, eco/timing.tcl).

Where the cells went
--------------------

``make eco-cells`` follows each new cell's output through buffers and logic
to the flops and macro pins that it reaches. Most cells repair scan paths
(SI pins), where one flop's output feeds the next flop of the chain, and
the rest sit on data paths into the SRAM and register-file write ports:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Of which reach a macro input
   * - Tiles (``g_tile[*]``)
     - 132
     - 58 (register-file wdata, waddr, raddr, ren)
   * - Ingress
     - 75
     - 30 (ingress buffer wd_in)
   * - Egress
     - 20
     - 3 (egress buffer addr_in)
   * - Sequencer
     - 19
     - 3 (schedule SRAM wd_in)
   * - Configuration crossing (``u_cfg_sync``)
     - 7
     - 0

The farthest pin that a cell reaches lies 104 um from it, on a path through
logic. runs/015-eco-zoom.png shows the area east of the schedule SRAM with
the ECO's cells in black, and runs/015-eco-layout.png the whole block. The
new cells sit in the gaps that the removed fill left, spread through the
logic rather than lined up at the macro edges, and the legaliser moved none
of them more than 12.5 um.

Sign-off
--------

``make signoff`` first signed off the 1.0 database with
signoff/qe_engine.toml (``-j 8 --record``, 19 minutes)::

   SIGNOFF PASS qe_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

The faults check passed 6 of 6, and the 17 figures that it wrote to
runs/signoff.csv equal those that run 013 left there. Every project check
passed on that database (floorplan, clock insertion 318.3 ps and skew 43.7
ps at SS, hold buffers, SLVT 2.5%, utilisation, scan chains and the shift
simulation through all 16, the reset simulation, LEF and Liberty).

The ECO's sign-off then failed on one item of the frozen check::

   FAIL  frozen       7 of 8 items passed, 234 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   SIGNOFF FAIL qe_engine_hold (not signed off): 28 passed; failed: frozen

Every kept item passed. The configuration listed the fill cells under
``except`` because the ECO removes and refills them, but the placement item
does not count fill, so the entry matched no change, and an entry that
matches nothing fails. We removed it (282ef1c) and ran the ECO's sign-off
again on the same database (``make eco-signoff``, 20 minutes)::

   PASS  frozen       7 of 7 items passed, 228 s
   figures: cells_added=253 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=579
   SIGNOFF PASS qe_engine_hold: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The goal on ``hold_slack_ns`` (at least 0.006) passed at 0.007403. Sign-off
counts 579 nets rerouted where the script destroyed the wires of 505, since
the router also moves the wires of neighbouring nets. Sign-off and our
timing agree within 0.05 ps at SS and FF, but ours read 0.8 ps more hold at
TT at the same endpoint, because sign-off extracts with its own typical
rules. eco/final.tcl now keeps 7 ps instead of 6.5 ps (7cc9d25).

.. list-table:: Sign-off figures, ps (both modes give the same hold)
   :header-rows: 1

   * - Figure
     - 1.0 (run 015, equal to run 013)
     - 1.1 (run 015)
     - 1.1, our timing
   * - hold SS
     - 5.01
     - 15.00
     - 14.96
   * - hold TT
     - 5.56
     - 13.32
     - 14.13
   * - hold FF
     - 1.29
     - 7.40
     - 7.40
   * - setup SS
     - 8.67
     - 8.33
     - 8.33
   * - clock skew (sign-off's own)
     - 45.6
     - 45.6
     -
   * - clock slew TT
     - 55.0
     - 55.0
     -

Every project check passed on the ECO's database as well: the floorplan
rules, clock insertion 318.3 ps and skew 43.3 ps at SS (202.7 and 28.7 ps
at FF), hold buffers, SLVT 2.5% (1,910 of 76,295 cells), the outline, scan
chains and the shift simulation through all 16 chains on its netlist (1,652
cycles), the reset simulation, and the LEF and Liberty views, with 108.5 ps
of setup room at every input at SS. The hold-buffer check read 5.21%
(7,868 cells) in the run. It left out the flow's port delay cells and the
ECO's four named cells, which are BUFx2 under names of their own, and with
them counted (7cc9d25) it reads 5.12% on 1.0 and 5.28% (7,967 cells, 580.8
um2) on 1.1.

``make eco-views`` built the hand-off views of 1.1 from the ECO's database.
Its LEF and pin list equal 1.0's. Its netlists, SPEF, GDS and Liberty
differ, and its SDC files differ from 1.0's only in the register that
stands for the mean ``clk_core`` arrival (``-reference_pin``), since the
mean moved by 0.2 ps. The pin list and clock reports are copied to
runs/015-handoff/.

The release bars then ran on the same build with runs/signoff.csv as 282ef1c
holds it, each configuration with ``-j 7`` in its own folder, side by side
(24 minutes)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

   PASS  frozen       7 of 7 items passed, 228 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine_hold: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

What was not run
----------------

The run is not one ``make signoff`` but three make invocations in one
clean checkout, with the ECO's sign-off run a second time after the
configuration fault above. The database and figures are those the single
command would give, since every stage repeats exactly at 12 threads, but
the one-command release run from a clean checkout of the current commit
remains to be made. eco/final.tcl's new 7 ps margin was not applied in the
run, and the database meets it. The figures of the four endpoints above
come from eco/pin_slack.tcl, added after the run and run on its databases
with the commands of ``make eco-pins``, since make itself would have built
the ECO again after eco/hold.tcl's comment changed. No chip-level timing was run, so the 6 ps margin is not shown
to cover the chip's own reading.
