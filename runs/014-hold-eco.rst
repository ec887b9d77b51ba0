Run 014: release 1.0 rebuilt, and the first hold ECO on it
==========================================================

Release 1.0 ends with +1.29 ps of hold at FF, at an input of the schedule
SRAM, and +5.0 ps at SS. Flat timing at the chip level can read a block's
inner hold 4 to 6 ps worse than the block's own run, so the engine should
hand over at least +6 ps at every corner in both modes. This run rebuilds
the 1.0 database on a new machine and repairs hold on it by an ECO of its
own, which adds delay cells and moves nothing else.

Rebuild of 1.0
--------------

``make final THREADS=12`` ran in a checkout of 84d6095 with the build folder
a link to an empty folder. ``git diff 3245984 -- rtl constraints flow`` is
empty, and the Makefile's rules from synthesis to ``build/flow/6_final.odb``
are those of 3245984 (the later diff touches only the thread default, the CI
targets, the hand-off view rules and the sign-off target). Every stage's
figures equal run 013's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's lines, run 014 (equal in run 013)
     - Time at 12 threads
   * - Scan
     - ``Swapped 13074 flops for scan flops``; 16 chains of 817 to 818 flops
     - 2.2 and 1.9 min
   * - Clock tree
     - 621 clones; ``Leaf arrivals 288.8 to 392.0 ps``, then ``328.3 to
       368.2 ps``; ``Inserted 1928 hold buffers``; ``worst slack max 14.6``,
       ``worst slack min 1.6``; ``Design area 20401 um^2 55% utilization``
     - 9.2 min
   * - Global route
     - usage 21.06%, no overflow; before repair ``-17.5`` and ``-6.4``; 27
       buffers on 20 nets, ``Inserted 3268 hold buffers``; after repair
       ``worst slack max 6.0``, ``worst slack min 9.4``; ``Design area 20646
       um^2``
     - 45.3 min
   * - Detailed route
     - markers 23,776, 3,554, 2,467, 84, 9, 9, 0; 32.9 GB peak
     - 77.0 min
   * - ECO and final
     - ``slow corner: setup WNS 8.7 ps ... hold WNS 4.9 ps``, ``fast
       corner: ... hold WNS 1.3 ps``; 4 threshold swaps
     - 4.3 and 3.7 min

Sign-off of this database with signoff/qe_engine.toml (``signoff run -j 8``,
40 min) gave ``SIGNOFF PASS qe_engine: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``. Its record check passed 19 of 19 items against
run 013's figures, and the faults check, new in this configuration, passed 6
of 6. Synthesis was not timed: a dry run of make during the build rewrote
its log, and the synthesis output is in the console log only.

Where the 8 ps went
-------------------

The global-route stage repairs hold to 10 ps on global-route estimates, at
SS and FF, with the functional SDC and ``scan_en`` free. It ended at +9.4
ps, and the routed database reads +1.29 ps at FF. We timed both databases
in both modes at SS, TT and FF with ``scripts/hold_endpoints.tcl``, the
global-route one on the estimates that the database keeps and the routed
one on its extracted SPEF, and set the routed worst 20 hold endpoints of
each clock beside the same endpoints on the estimates
(``scripts/compare_endpoints.py``). The reports are in
runs/014-hold-endpoints/.

Both the clock and the data arrive earlier on extracted wires. The data
gains more, so hold loses slack:

.. list-table:: clk_core and clk_cfg worst 20 each, change from estimates to extraction (ps)
   :header-rows: 1

   * - Mode, corner
     - Slack, mean (least, most)
     - Required time, mean
     - Arrival, mean
   * - func SS
     - -4.4 (-27.6, +0.7)
     - -18.3
     - -22.7
   * - func TT
     - -4.3 (-22.4, +0.3)
     - -13.7
     - -18.0
   * - func FF
     - -5.6 (-19.0, -0.5)
     - -11.6
     - -17.2
   * - shift SS
     - -1.8 (-9.3, +1.5)
     - -18.4
     - -20.2
   * - shift FF
     - -3.5 (-13.6, +1.3)
     - -12.2
     - -15.7

The worst endpoint shows the mechanism. At FF,
``u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100]`` is fed from
``u_cfg_sync.commit_word[100]`` through one hold buffer and an inverter:

.. list-table::
   :header-rows: 1

   * - Part of the path (FF, ps)
     - Estimates
     - Extracted
     - Change
   * - launch clock at the flop
     - 185.06
     - 164.71
     - -20.35
   * - flop, buffer, inverter and wire
     - 94.21 (QN load 8.59 fF)
     - 81.64 (5.34 fF)
     - -12.57
   * - capture clock at the SRAM
     - 225.67
     - 201.58
     - -24.09
   * - reconvergence pessimism removed
     - 17.86
     - 16.52
     - +1.34
   * - slack
     - 11.45
     - 1.29
     - -10.16

The estimates give the tree's wires the M5 resistance that the flow sets
for clocks, and give short signal nets more capacitance than the router
draws. The tree's error falls on launch and capture alike and almost
cancels. The signal nets' error does not: each cell on the data path drives
less load once routed and switches sooner, so every hold buffer that the
global-route repair counted on gives less delay. The repair at global route
judged SS and FF only, with the functional SDC, so TT and the shift mode's
own paths were never repaired there, and in shift mode the ingress buffer's
``wd_in[14]`` fell from +15.96 ps to +2.34 ps at FF.

The fixes at global route (a larger hold margin there, or repair on
extracted wires after detailed routing) change 1.0's database, so they wait
for a re-implementation release. This release repairs hold on the routed
database instead.

Hold ECO, first attempt
-----------------------

``make eco THREADS=12`` ran eco/hold.tcl, eco/route.sh and eco/final.tcl on
``build/flow/6_final.odb`` and its SPEF. The script repairs hold to 9 ps on
the start's extracted wires at SS, TT and FF, first with the functional SDC
and then with the shift SDC, places the new cells with every start cell
locked, routes the changed nets, and after extraction checks 6.5 ps of hold
and 0 ps of setup at every corner in both modes. Our timing read the 1.0
database within 0.13 ps of sign-off at SS and FF, and 0.6 ps below it at TT,
so 0.5 ps above the 6 ps target covers it.

Its first try stopped before any edit. remove_fillers frees the 112,116 fill
and decap cells, and the delay cells took over their handles, so the script
took its own new cells for start cells, locked them, and stopped on ``249
cells of the start were moved or resized``. The start's cells are now kept
by name (e1bfbd5). The second try ran through:

.. list-table::
   :header-rows: 1

   * - Step
     - Tool's lines
     - Time, peak memory
   * - Repair and placement
     - ``Found 273 endpoints with hold violations`` (func), 1 more in shift;
       ``249 cells added`` (all BUFx2_ASAP7_75t_R), none of the start's
       cells moved or resized, largest legalising move 12.5 um; ``496 nets
       lose their wires``
     - 19.2 min, 9.6 GB
   * - Routing round 1
     - stopped at about 65% of the first pass: ``DRT-1231 Pin
       g_tile\[3\].u_tile.register_a\[15\]$_DFF_P_/SE does not have access
       point``. Its scan enable net (31 pins) was not among the changed
       nets; the nearest new cell is 5 um away
     - 24.8 min, 32.4 GB
   * - Routing round 2, with that net routed again
     - markers 411, 93, 84, 2, 2, 0; ``The routing round left no markers``;
       497 nets rerouted in all, no other scan enable net among them
     - 41.4 min, 32.7 GB
   * - Extraction and timing
     - see below; ``1 corner and mode figures miss the ECO's margins``
     - 8.3 min, 6.5 GB

.. list-table:: Our timing on extracted wires (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - func SS
     - 8.67
     - 8.45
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
     - **1.29**
     - **1.29**
   * - shift SS
     - 530.57
     - 530.52
     - 24.49
     - 24.98
   * - shift TT
     - 651.68
     - 651.65
     - 14.80
     - 15.96
   * - shift FF
     - 718.93
     - 718.90
     - 2.34
     - 7.26

Every endpoint but one reached the margin. At FF in the functional mode the
worst is still ``u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100]`` at
+1.29 ps, on the very path of 1.0 (flop, hold13535, inverter, pin), and the
next is ``wd_in[49]`` of the same SRAM at +7.09 ps. repair_timing named
wd_in[100] in its first line and then went on to other endpoints, and no
cell was added on that path. The stage failed as it should, and make
removed its database, so the ECO's sign-off configuration could not run.
The ECO's hold target stays open in signoff/pending.

The layout around the schedule SRAM's pin edge (runs/014-eco-zoom.png, new
cells in black) shows why cells must go where there is room. The channel
between the SRAM and the register files east of it is filled with 1.0's
hold buffers (orange), and the ECO's cells were placed within 12.5 um of
their pins. The whole layout is runs/014-eco-layout.png. Both pictures were
drawn by eco/picture.tcl and eco/picture.py from the ECO's routed database
(``build/eco/2_routed.odb``), which has the final placement, since the final
database had been removed.

Second and third attempts, stopped
----------------------------------

eco/hold.tcl then gave each endpoint that repair_timing leaves under the
repair margin, in either mode, delay cells right in front of its pin (d7b49ab).
We ran it, and its check found no such endpoint: after repair_timing the
resizer's own timing read wd_in[100] above 9 ps, although no cell had been
added on its path. The attempt added the same 249 cells at the same places
as the first, so its routed result would have equalled the first one's, and
we stopped it before routing.

Our reading is that repair_timing tried cells on that path and took them
back, and that the nets it touched then kept estimated parasitics in its
timing, which give them more load and the path more delay, instead of the
SPEF's. This is not yet shown. eco/hold.tcl now reads the SPEF and the SDC
again before that check, so that every unchanged net has its extracted
parasitics back (c1c50be).

We started this third attempt at the end of the session, and only its repair
and placement step finished. With the SPEF read again, the check found the
endpoint that the second attempt had missed, which supports the reading
above::

   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100].
   [INFO FLW-0125] 1 delay cells before u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[49].
   [INFO FLW-0125] 1 delay cells before u_ingress.u_buffer0.u_macro/wd_in[14].
   [INFO FLW-0125] 1 delay cells before g_tile[7].u_tile.read_constant[11]$_DFF_P_/SI.
   [INFO FLW-0123] 253 cells added, listed in build/eco/added_cells.txt.
   [INFO FLW-0124] 504 nets lose their wires, listed in build/eco/rerouted_nets.txt.

We stopped it before its routing round, which takes about 40 minutes, so it
has no routed or timed result here. Run 015 routed and signed off the same
attempt (runs/015-hold-eco-release.rst).

What was not run
----------------

The ECO's sign-off configuration, its views, its own checks and the frozen
check were not run, because the ECO left no database. No release run was
made. The flow's own checks (``make check-floorplan checks check-views``)
passed on the rebuilt 1.0 database.
