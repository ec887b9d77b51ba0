Run 021: the release run of 1.2, one make signoff from a clean checkout
=======================================================================

Run 020 signed off release 1.2 on a build made in steps in one build
folder. This run is the release run: one ``make signoff`` from a clean
checkout of a2fc9af with an empty build folder, at 12 threads. Since run
020 (d767f4b) the flow has changed in three places, and the run shows each
of them at work:

* The tree stage hangs the three ungated macros (the ingress buffers and the
  schedule SRAM) on a buffer beside the nearest clock gate on clk_core.
  Each gate's clock is now found by tracing its clock pin back to a port.
  The old guard compared the gate's clock net name with ``clk_cfg`` after
  ``clock_tree_synthesis`` had renamed every such net ``clknet_*``, so it
  never skipped a gate.
* The post-route stage's clock driver ladder covers every clock gate and
  buffer of the library but ICGx8DC and BUFx24, and the stage stops if the
  library holds a master without an entry. BUFx12, which the tree builds
  with, and ICGx6p67DC, which the tree's leaf upsizing makes, had none.
* The chain count and the split of lengths moved from flow/scan.tcl to
  flow/scan_plan.tcl, which the scan stage sources, so that CI's floorplan
  check can hold them to the scan target.

How the run was made
--------------------

From a fresh clone of a2fc9af, whose build folder did not exist::

   make signoff THREADS=12 SIGNOFF_JOBS=8
   signoff run signoff/qe_engine.toml --release -j 8 --out build/signoff/release-qe_engine

No ``--record`` was given, so the record check compared the figures with
those that run 020 left in runs/signoff.csv (a7cf4d5). This machine
(15 cores, 47 GB) is slower than run 020's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 020
     - Run 021
   * - Synthesis
     - 98 s
     - 190 s
   * - Global placement
     - 620 s
     - 949 s
   * - Tree
     - 229 s
     - 453 s
   * - Global route
     - 1,876 s, 4.1 GB
     - 3,663 s, 4.1 GB
   * - Detailed route
     - 1,924 s, 32.8 GB
     - 4,310 s, 32.5 GB
   * - Post-route repair session
     - 584 s, 11.2 GB
     - 1,378 s, 11.3 GB
   * - Pin access session
     - 369 s
     - 1,304 s
   * - Routing round
     - 1,407 s, 33.0 GB
     - 3,709 s, 33.6 GB
   * - Post-route stage in all
     - 2,769 s
     - 7,059 s
   * - Final stage
     - 347 s
     - 829 s

Synthesis to detailed route took 9,807 s (2 h 43 min), against 4,887 s in
run 020. The processors run at 2.0 GHz. A CI run of 8d183c0 (18.8 min) and
a few minutes of probing at the tree database ran beside the post-route
repair and pin access sessions, which slowed them too.

Stages
------

Every stage's figures equal those of runs 019 and 020:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's lines, run 021
   * - Tree
     - ``18 clock gates on clk_cfg are skipped for the ungated macros:
       u_cfg_port.g_slot\[0\].u_clock_gate.u_cell, ...`` (FLW-0059, the
       eight slot gates of the register port and their ten clones);
       ``Leaf arrivals 328.9 to 368.7 ps``; ``worst slack max 17.6``,
       ``worst slack min 1.6``
   * - Global route
     - func at FF before repair: ``setup WNS 205.08 ps ... hold WNS -3.09
       ps``; ``Inserted 4038 hold buffers``, then 47 in shift; after
       repair, func at SS ``setup WNS 20.17 ps`` and at FF ``hold WNS 8.04
       ps``
   * - Detailed route
     - markers 24,184, 3,525, 2,477, 58, 11, 7, 7, 0
   * - Post-route repair
     - routed func SS ``setup WNS -14.05 ps``, FF ``hold WNS 1.92 ps``;
       ``Routed: 92 pins over their slew limit``; the ICGx4 clone
       ``u_sequencer.g_constant\[10\].u_clock_gate.u_cell_clone_2`` at
       61.85 ps, which ``goes from ICGx4_ASAP7_75t_L to
       ICGx5_ASAP7_75t_L``; ``141 cells added and 7 resized or moved``,
       ``304 nets lose their wires``
   * - Pin access
     - ``269863 cell pins are touched by their net's wire; 61 nets (0 of
       them clock nets) touch a pin where a routing window could part it
       from the pin's access points, and lose their wires``
   * - Routing round
     - markers 1,034, 86, 64, 3, 3, 0; no DRT-1231; ``The routing round
       left no markers``
   * - Post-route timing
     - func ``setup WNS 4.61 ps`` at SS, ``hold WNS 7.71 ps`` at FF; shift
       ``hold WNS 8.96 ps`` at FF; ``clock slew at TT at most 53.35 ps (on
       clknet_leaf_64_clk_core)``; ``no pin over its slew or capacitance
       limit``

On the tree database, the nearest clock gate of either clock to each
ungated macro's clock pin is on clk_core (2.97, 7.44 and 8.96 um away; for
the schedule SRAM it is a clone of the crossing's commit gate), so the old
guard's fault had not changed this layout, nor run 020's. The ladder check
passed on the library at the start of the post-route stage, and the one
driver over 57 ps stepped as before.

Sign-off
--------

``make signoff`` ended with::

   SIGNOFF PASS qe_engine: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every project check passed: the floorplan rules (the new chains rule among
them: 16 chains of 817 to 818 of 13,074 scan flops), the clock, hold-cell,
VT, utilisation, scan (16 chains of 817 to 818 flops, the shift simulation
through all 16 with the 116 spare flops off the chains, 1,652 cycles),
reset and spare checks, the LEF and Liberty checks (least setup room at an
input 100.2 ps at ``out_tready`` in the slow view), and check-handoff (the
LEF equals 1.1's in all 5,298 lines and the pin list in all 681, but for
their source lines). The whole ``make signoff`` took 367 minutes and ended
with exit status 0: about 300 to the final database, and 66 for the views,
the sign-off command and the project checks.

The clone stood outside the folder that holds the lock, so its lock check
had nothing to compare. For the release bars that folder was linked beside
the clone, and ``--release``, run on the same build beside the sign-off
command and the project checks of ``make signoff``, gave::

   SIGNOFF PASS qe_engine: 31 passed; not applicable: antenna, rebuilt, levels

with lock 2 of 2, frozen 4 of 4, goals 5 of 5 (``hold_slack_ns`` 0.007722
ns against at least 0.006), faults 6 of 6 and record 19 of 19, which
compared the figures with run 020's in runs/signoff.csv. The 17 figures
that runs/signoff.csv keeps for qe_engine equal run 020's to the digits it
records, and those below agree with run 020's record to the digits that it
gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
   * - Setup at SS, TT and FF
     - +4.609, +122.068 and +176.912 ps
   * - Hold at SS, TT and FF, both modes
     - +16.789, +14.857 and +7.722 ps
   * - Mean clk_core arrival at SS, TT and FF
     - 291.0, 222.9 and 184.9 ps
   * - Mean clk_cfg arrival at SS, TT and FF
     - 123.2, 91.9 and 74.9 ps
   * - Port registers from the mean arrival at SS (sign-off clocks)
     - 14.6 ps on clk_core (45.5 ps allowed), 12.2 ps on clk_cfg (200 ps)
   * - Clock insertion and skew (scripts/clock_report.tcl)
     - 318.8 ps at SS and 202.9 ps at FF; 42.3 and 27.3 ps
   * - Clock skew and slew (sign-off)
     - 40.2 ps; 48.7 ps at TT
   * - Cells, cell area, utilisation
     - 78,127 cells, 11,180.9 um2, 55.84%
   * - Hold cells, SLVT
     - 5.70% (8,747 cells, 637.6 um2); 2.5% (1,920 cells)
   * - IR drop, power (estimates)
     - 2.31% (16.2 mV); 153.6 mW
   * - Wire, vias, DRC
     - 565,278 um, 822,380 vias, 0 violations

The layout picture (``make picture``) is byte-equal to
runs/020-layout.png, and the pin list equals 1.1's in runs/015-handoff/
but for its source line, so neither is committed again. The clock reports
and the spare-cell list are in runs/021-handoff/.

Not done in this run
--------------------

* Global route with the kit's wire values on 1.2, to judge the fit on a
  1.2 layout, and a slew repair at global route that would leave the
  post-route stage nothing to mend on the three high-fanout nets.
* The views were not compared with run 020's byte for byte, because run
  020's build folder is gone. check-handoff compares the LEF and pin list
  with 1.1's.
* 1.1's ECO cells are still not classed by path.
