Run 013: one make signoff from a clean checkout
===============================================

This run is one ``make signoff THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3245984, with the build
folder a link to an empty folder, so every stage from synthesis on was
built here. Against run 012 it brings four changes, none of which touches
the RTL or the outline:

* The tree stage's leaf balance counts every macro pin that the Liberty
  marks as a clock, the register files' wclk pins among them (3c09b3f).
* Every stage reads the SDC again once its wires are estimated or
  extracted (3245984). The SDC takes the register nearest the mean clock
  arrival as the reference of the port delays, from the arrivals that the
  timer has when it is read. Read on bare wires, as before, the flow took a
  register that run 012's extracted wires put 8.96 ps late, so every input
  port's hold read about 9 ps better in the flow than at sign-off. On run
  012's final database ``scan_in[1]`` to ``u_ingress.user_q[6]``/SI read
  +8.46 ps at SS that way and -0.50 ps with the SDC read after the SPEF
  (sign-off: -1.1 ps). Port delay cells get 25 ps of margin at the tree and
  20 ps at global route (20 and 15 before).
* Both mode SDCs time ``scan_in[15]`` on clk_cfg, since chain 15 starts at
  register port flops (3245984).
* The shift SDC takes hold off the asynchronous reset pins, as the
  functional SDC does (f4a6a7d).

Its verdict was ``SIGNOFF PASS qe_engine: 28 passed``, and every project
check that ``make signoff`` runs after it passed as well. Nothing was copied
in, edited by hand or run twice. ``make signoff`` took 3 h 58 min in all.
The layout picture (runs/013-layout.png) was drawn afterwards by ``make
picture`` in the same clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (tool's figures, SS unless named)
     - Time at 12 threads
   * - Synthesis to scan
     - 65,254 cells synthesised; ``FLW-0007 Cells 9760 um2, macros 9515
       um2, core 274.32 x 136.08 um, die 276.48 x 138.24 um, 51.6% of the
       core before placement``; 16 chains of 817 to 818 flops
     - 4.1, 0.6, 21.9, 2.2 and 1.5 min
   * - Clock tree and repair (``4_cts``)
     - 621 clones, 181 scan enable buffers, 61 leaf drivers upsized; leaf
       balance with the wclk pins: ``Leaf arrivals 288.8 to 392.0 ps``, 890
       then 17 pads, ``Leaf arrivals 328.3 to 368.2 ps`` (estimate with the
       5% derate); 38 port branches given delay cells; 1,928 hold buffers;
       ``worst slack max 14.6``, ``worst slack min 1.6``; ``Design area
       20401 um^2 55% utilization``
     - 9.1 min
   * - Global route and repair (``5_1_grt``)
     - no overflow (21.06% usage); before repair ``worst slack max -17.5``,
       ``worst slack min -6.4``; 27 buffers on 20 slew nets, 3,268 hold
       buffers, 19 port branches (one of them ``scan_in[15]``, now timed on
       clk_cfg); after repair ``worst slack max 6.0``, ``worst slack min
       9.4``; ``Design area 20646 um^2 55% utilization``
     - 49.6 min
   * - Detailed route (``5_route``)
     - router markers 23,776, 3,554, 2,467, 84, 9, 9, 0 over seven passes;
       32.6 GB peak
     - 85.4 min
   * - ECO (``5_eco``)
     - routed database: ``slow corner: setup WNS -8.2 ps, TNS -16.0 ps, hold
       WNS 4.9 ps``, ``fast corner: ... hold WNS 1.3 ps``, ``worst slew
       slack 26.5 ps against 320.0 ps``; 4 threshold swaps, then ``setup
       WNS 8.7 ps``; no routing round needed (``FLW-0082 4 threshold swaps
       applied; every net keeps its wires``)
     - 4.8 min
   * - Final, GDS and views
     - ``slow corner: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 4.9 ps``,
       ``fast corner: setup WNS 189.7 ps ... hold WNS 1.3 ps``; every view
       of ``make views`` built
     - 4.8 min; the views were not timed
   * - Sign-off (``signoff run ... -j 8 --record``)
     - ``SIGNOFF PASS``; mutants (33 min) and drc (32 min) were the longest
       checks
     - 33 min

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - setup, func (sign-off)
     - +5.55 ps SS, +125.0 ps TT, +179.8 ps FF
     - +8.67 ps SS, +134.9 ps TT, +189.8 ps FF
   * - hold, func (sign-off)
     - **-1.1 ps SS, -0.2 ps TT**, +0.8 ps FF
     - +5.0 ps SS, +5.6 ps TT, +1.3 ps FF
   * - hold, shift (sign-off)
     - **-4.8 ps SS, -9.9 ps TT, -14.6 ps FF**
     - +5.0 ps SS, +5.6 ps TT, +1.3 ps FF
   * - clock slew at TT (sign-off)
     - 52.7 ps
     - 55.0 ps
   * - clock skew, macro pins included (scripts/clock_report.tcl)
     - **88.6 ps SS**, 66.1 ps FF
     - 43.7 ps SS, 28.7 ps FF
   * - insertion delay (scripts/clock_report.tcl)
     - 327.6 ps SS, 220.3 ps FF
     - 318.3 ps SS, 202.7 ps FF
   * - sign-off clock skew figure, port skew
     - 37.1 ps, 19.2 ps
     - 45.6 ps, 18.5 ps
   * - Liberty port budgets (make check-liberty)
     - **fail** at scan_in[15] at every corner
     - pass; least hold room 36.2 ps at FF (scan_in[4])
   * - hold buffers
     - 5.10% (7,722 cells)
     - 5.06% (7,619 cells, 555.4 um2)
   * - SLVT share
     - 2.5%
     - 2.5% (1,910 of 76,042 cells)
   * - utilisation at the end
     - 55.44%
     - 55.31%
   * - static IR drop (estimate)
     - 2.31%
     - 2.31% (16.2 mV)
   * - power at TT (estimate)
     - 153.9 mW
     - 152.9 mW, 10.2 mW of it clock, 125.7 mW macros

No port path is among the worst hold paths any more. At sign-off the least
hold slack is +5.0 ps at SS and +5.6 ps at TT at
``u_ingress.g_validity[0].g_group[99].bits[0]``, and +1.29 ps at FF at
``u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100]``, with the
typical-only macro views behind it (an estimate).

Clock skew
----------

With the wclk pins among the leaves, the balance padded 890 leaves in its
first pass and 17 in its second, and every macro clock pin now falls inside
the flops' window. At SS the clk_core pins range from 274.5 ps (tile 2) to
318.3 ps, and the register files' pins from 282.2 to 307.7 ps. The skew
of 43.7 ps is well inside the 80 ps limit and the 65 ps aim.

Excerpts
--------

Worst setup endpoints of clk_core at SS (``6_final_endpoints.txt``)::

   g_tile[7].u_tile.g_multiply.u_alu.g_value[0].g_level[4].g_group[0].x[14]$_DFF_P_/D  1120.97 1112.30  8.67 (MET)
   g_tile[7].u_tile.g_multiply.u_alu.g_value[0].g_level[4].g_group[1].y[26]$_DFF_P_/D  1135.67 1126.66  9.01 (MET)
   u_sequencer.g_slot_constant[7].value[26]$_DFF_P_/D                                  1117.69 1106.27 11.42 (MET)

Worst hold endpoints of clk_core at FF (``6_final_hold_endpoints.txt``)::

   u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100] (fakeram7_64x256)          245.06  246.35  1.29 (MET)
   g_tile[0].u_tile.u_regfile.u_bank_b.u_macro/wdata_in[53] (fakeregfile_64x64)  242.55  244.52  1.97 (MET)
   u_ingress.u_buffer0.u_macro/wd_in[14] (fakeram_256x128)                       255.53  257.87  2.34 (MET)

Clock report at SS (runs/013-handoff/clock_report_SS.txt, generated by
scripts/clock_report.tcl)::

   group                                          pins   min_ps  mean_ps   max_ps  skew_ps
   sequencer                                      1280    282.3    298.4    316.6     34.2
   g_tile[2]                                       826    274.5    300.3    318.3     43.7
   egress                                         1658    286.2    297.3    309.3     23.1
   all clk_core pins                             12726    274.5    297.4    318.3     43.7

Own checks
----------

Every check below ran inside ``make signoff`` and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew (scripts/clock_report.tcl)
     - insertion 318.3 ps SS, 202.7 ps FF; skew 43.7 ps SS, 28.7 ps FF
   * - hold buffers
     - 5.06% (7,619 cells, 555.4 um2)
   * - SLVT share
     - 2.5% (1,910 of 76,042 cells)
   * - utilisation
     - 52.15% at the floorplan, 55.31% at the end
   * - floorplan rules, outline
     - pass; 276.480 x 138.240 um at the floorplan and at the end
   * - scan chains
     - 16 chains of 817 to 818 flops, 13,074 of 13,074 flops, 1 lockup latch
   * - scan shift, four-state reset
     - 16 chains shifted in 1,652 cycles on the final netlist; 688 samples,
       none unknown
   * - pin list
     - 638 ports placed on their edges, each with a budget or role
   * - views (make check-views)
     - LEF and Liberty pass; Liberty port budgets met at SS, TT and FF

Sign-off
--------

The last line of ``signoff run signoff/qe_engine.toml -j 8 --record``::

   SIGNOFF PASS qe_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv. Its notes that bear on the
figures: timing through the macros, power and IR drop rest on the macros'
typical-only views and are estimates; the drc deck ran on 79 of the die's
392 windows; ASAP7 has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins; the rtl check rests one of 43,046 compare points on
20,000 random cycles; five mutants survive (see the Gorham-QE verification
plan, section Surviving mutants).

Release
-------

Run 013 serves as the release run of 1.0: it is one ``make signoff`` from
a clean checkout of the release commit, 3245984, with an empty build folder
at a pinned thread count. No second full run was made after closure ended,
and nothing that feeds a built result has changed since that commit. The
release bars then ran on the same build, as ``signoff run
signoff/qe_engine.toml --release -j 10 --out build/signoff/release`` with
run 013's runs/signoff.csv in place, in about 33 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS qe_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The clone's pending list still held the two rows of the project's own
checks that 3245984 carried, which name no item of the sign-off command;
the pending list is empty since. Tags do not reach the repository, so the
README's table of releases names the commit instead.
