Run 016: the release run of 1.1, one make signoff from a clean checkout
========================================================================

Run 015 signed off release 1.1, but built it in three make invocations and
ran the ECO's sign-off a second time after a configuration fault. This run
is the release run itself: one ``make signoff`` from a clean checkout of
5841ed1 with an empty build folder, at 12 threads, followed by the release
bars for both configurations. It changes no file of the project.

How the run was made
--------------------

From a fresh clone of 5841ed1, whose build folder did not exist::

   make signoff THREADS=12 SIGNOFF_JOBS=8
   signoff run signoff/qe_engine.toml --release -j 7 --out build/signoff/release-qe_engine
   signoff run signoff/qe_engine_hold.toml --release -j 7 --out build/signoff/release-qe_engine_hold

The two release runs ran side by side once ``make signoff`` had ended. No
``--record`` was given, so the record check compared each run's figures
with those that run 015 left in runs/signoff.csv. ``git diff 3245984 --
rtl constraints flow`` is empty at 5841ed1. Against run 015's 3f4e56e, the
ECO's inputs differ in three points: eco/final.tcl keeps 7 ps of hold
instead of 6.5, a comment in eco/hold.tcl, and signoff/qe_engine_hold.toml
without the ``except`` entry that failed run 015's first ECO sign-off. The
other changes to eco/ and scripts/checks.mk add report targets and count
the BUFx2 delay cells in the hold-buffer check.

``make signoff`` took 209 minutes (12,522 s) and ended with exit status
0. Within it, the 1.0 build to GDS took 87 minutes, the views and the
sign-off of 1.0 (``-j 8``) 30, the project checks on 1.0 6, the ECO to GDS
50 and its views 8, the ECO's sign-off 21 and the project checks on the
ECO 7, by the times of the files that each step wrote.
The two release runs then took 25 minutes side by side. The machine is the
one of run 015 (15 cores, 47 GB).

Release 1.0, rebuilt
--------------------

Every stage's figures equal those of runs 013 and 015:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's lines, run 016
     - Time at 12 threads
   * - Synthesis to scan
     - ``FLW-0007 Cells 9760 um2, macros 9515 um2``; ``Swapped 13074 flops
       for scan flops``
     - 1.7, 0.3, 10.7, 1.0 and 0.9 min
   * - Clock tree
     - 621 clones; ``Leaf arrivals 288.8 to 392.0 ps``, then ``328.3 to
       368.2 ps``; ``Inserted 1928 hold buffers``; ``worst slack max 14.6``,
       ``worst slack min 1.6``; ``Design area 20401 um^2 55% utilization``
     - 4.5 min
   * - Global route
     - before repair ``-17.5`` and ``-6.4``; ``Inserted 3268 hold
       buffers``; after repair ``worst slack max 6.0``, ``worst slack min
       9.4``; ``Design area 20646 um^2``
     - 22.5 min
   * - Detailed route
     - markers 23,776, 3,554, 2,467, 84, 9, 9, 0; 32.1 GB peak
     - 38.4 min
   * - ECO and final
     - ``slow corner: setup WNS 8.7 ps ... hold WNS 4.9 ps``, ``fast
       corner: ... hold WNS 1.3 ps``; 4 threshold swaps
     - 3.3 and 3.2 min

The hold ECO
------------

The ECO's log repeats run 015's line for line::

   [INFO FLW-0110] Start, func, fast: setup WNS 189.66 ps, TNS 0.0 ps, hold WNS 1.29 ps, TNS 0.0 ps.
   [INFO RSZ-0046] Found 273 endpoints with hold violations.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100].
   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[49].
   [INFO FLW-0125] 1 delay cells before u_ingress.u_buffer0.u_macro/wd_in[14].
   [INFO FLW-0125] 1 delay cells before g_tile[7].u_tile.read_constant[11]$_DFF_P_/SI.
   [INFO FLW-0123] 253 cells added, listed in build/eco/added_cells.txt.
   [INFO FLW-0124] 504 nets lose their wires, listed in build/eco/rerouted_nets.txt.
   [ERROR DRT-1231] Pin g_tile\[3\].u_tile.register_a\[15\]$_DFF_P_/SE does not have access point
   [INFO FLW-0131] Net net10105 of pin g_tile\[3\].u_tile.register_a\[15\]$_DFF_P_/SE is routed again.
   [INFO FLW-0134] The routing round left no markers.
   [INFO FLW-0110] After the ECO, func, slow: setup WNS 8.33 ps, TNS 0.0 ps, hold WNS 14.96 ps, TNS 0.0 ps.
   [INFO FLW-0110] After the ECO, func, typical: setup WNS 134.17 ps, TNS 0.0 ps, hold WNS 14.13 ps, TNS 0.0 ps.
   [INFO FLW-0110] After the ECO, func, fast: setup WNS 189.43 ps, TNS 0.0 ps, hold WNS 7.40 ps, TNS 0.0 ps.
   [INFO FLW-0110] After the ECO, shift, slow: setup WNS 530.53 ps, TNS 0.0 ps, hold WNS 24.87 ps, TNS 0.0 ps.
   [INFO FLW-0110] After the ECO, shift, typical: setup WNS 651.66 ps, TNS 0.0 ps, hold WNS 15.96 ps, TNS 0.0 ps.
   [INFO FLW-0110] After the ECO, shift, fast: setup WNS 718.90 ps, TNS 0.0 ps, hold WNS 7.40 ps, TNS 0.0 ps.
   [INFO FLW-0144] Every corner and mode meets setup and holds 7.0 ps of hold margin.

The second routing round's markers were 408, 93, 90, 2, 2 and 0, as in run
015. The last line is the first run of eco/final.tcl's 7 ps margin, which
the database meets.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, peak memory
   * - Repair and placement
     - 15.0 min, 13.8 GB
   * - Routing round 1 (DRT-1231)
     - 9.3 min, 32.0 GB
   * - Routing round 2
     - 20.3 min, 33.4 GB
   * - Extraction and timing
     - 5.5 min, 6.5 GB

Sign-off
--------

``make signoff`` gave, in order::

   PASS  faults       6 of 6 items passed, 67 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 272 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures in the ECO's report are cells_added 253,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 579, and
the goal on ``hold_slack_ns`` read 0.007403 against at least 0.006. The
record check found each configuration's figures equal to run 015's in
runs/signoff.csv. Run 015's sign-off counted 29 items, not 30, only
because it ran with ``--record``, under which that check does not apply.

Every project check passed on both databases, with no FAIL line in the log:
the floorplan rules, clock insertion 318.3 ps and skew 43.7 ps at SS on
1.0 and 43.3 ps on 1.1 (202.7 and 28.7 ps at FF on both), hold buffers
5.12% on 1.0 and 5.28% (7,967 cells, 580.8 um2) on 1.1, SLVT 2.5% on both,
the outline, the scan chains and the shift simulation through all 16 chains
on each netlist (1,652 cycles), the reset simulation (688 samples, none
unknown), and the LEF, Liberty and pin list views.

The release bars, run on that build with the commands above::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 283 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

Outputs compared with run 015
-----------------------------

We compared this run's outputs with those of run 015's build, which the
machine still held. For both databases, 1.0 and the ECO, these are equal
byte for byte: the netlists (with and without physical cells), the DEF,
the Liberty views at all three corners, the SDC files of both modes, the
LEF, the pin list and the clock reports at SS and FF. The pin lists and
clock reports also equal the copies in runs/013-handoff/ and
runs/015-handoff/, apart from each copy's line that says where it came
from. The ECO's layout pictures are equal
too, so runs/015-eco-layout.png and runs/015-eco-zoom.png show this run's
layout. The SPEF files differ only in their ``*DATE`` line. The databases
and GDS files hold dates of their own and were not compared.

What was not run
----------------

Nothing of the release run was left out. No chip-level timing was run, so
the 6 ps margin is not shown to cover the chip's own reading, and the SRAM
timing rests on the kit's typical-only views, so figures at macro pins are
estimates.
