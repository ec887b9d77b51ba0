Run 012: the closure fixes through routing and sign-off
=======================================================

This run took the fixes for run 009's misses through the whole flow at 12
threads: the frozen outline, the asynchronous reset timing, the new tree
stage (runs/010), port hold before routing, and the ECO round that reroutes
the scan enable nets (runs/011). It ran as ``make signoff THREADS=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clone of the repository. The
front end (synthesis to scan) was built once at commit 28ed1c8 with the
outline, limits and SDC of 7ff6685 in the working tree and copied into the
clone; its ``3_scan.odb`` is byte-identical to run 009's. A comment-only
edit of the functional SDC after the scan stage was taken into the stage
stamps by hand. The tree stage ran at 003371d, global route at 26c02c1
(after the crash below), and the later stages at the commits named with
them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (tool's figures, SS unless named)
     - Time
   * - Synthesis to scan
     - as run 009: 65,275 instances at the floorplan, ``FLW-0007 ... 51.6%
       of the core before placement``, 16 chains of 817 to 818 flops
     - 4.5, 0.7, 22.6, 2.5 and 2.2 min
   * - Clock tree and repair (``4_cts``)
     - 621 clones, 181 scan enable buffers, 59 leaf drivers upsized, 1,329
       leaf pads, leaf arrivals 347.7 to 387.7 ps (estimate with the 5%
       derate); 42 port branches given delay cells; 4,540 hold buffers;
       ``worst slack max 11.6``, ``worst slack min 1.8``; ``Design area
       20458 um^2 55% utilization``
     - 9.9 min
   * - Global route and repair (``5_1_grt``)
     - no overflow (21.10% usage, M2 35.4%, M3 36.7%); before repair
       ``worst slack max -34.8``, ``worst slack min -3.0``; 21 buffers on 16
       slew nets, 3,182 hold buffers, 1 port branch; after repair ``worst
       slack max 5.3``, ``worst slack min 9.6``; ``Design area 20695 um^2
       55% utilization``
     - 55.6 min
   * - Detailed route (``5_route``)
     - router markers 23,080, 3,776, then 5 and 0 over seven passes; 32.1 GB
       peak
     - 105 min
   * - ECO (``5_eco``)
     - routed database: ``slow corner: setup WNS -1.0 ps ... hold WNS 8.5
       ps``, ``fast corner: setup WNS 167.2 ps ... hold WNS 1.4 ps``,
       ``worst slew slack 16.2 ps against 320.0 ps``, ``FLW-0083 ... worst
       clock pin slew 71.2 ps at u_sequencer.g_constant[10].value[23]``
       (SS); 7 threshold swaps, then ``setup WNS 5.5 ps``; hold and setup
       met, so no routing round (``FLW-0082 7 threshold swaps applied;
       every net keeps its wires``)
     - 7 min
   * - Final, GDS and views
     - ``slow corner: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 8.5 ps``,
       ``fast corner: setup WNS 169.3 ps ... hold WNS 1.4 ps``; every view
       of ``make views`` built
     - 4 min, views 8 min

The first global-route attempt crashed at its end, after hold repair, in
the legalisation that follows it::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    6# dpl::Opendp::updateDbInstLocations()

repair_port_hold had made a delay cell on cfg_addr[3]'s branch while the
router was out of its incremental mode, and legalising that cell inside the
next incremental block reached a net the router did not know. The ECO round
had always made these cells inside the incremental mode. 26c02c1 does the
same in the global-route stage, and the stage ran again from the tree's
database (75 minutes lost).

Violation classes
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 009
     - Run 012
     - Fix and where it acted
   * - Hold at ports
     - -12.1 ps SS, -9.4 ps TT and FF at scan_in[1] to
       ``u_ingress.user_q[6]``/SI; -10.0 ps FF rst_core_n to in_tready
     - flow: +8.5 ps SS, +1.4 ps FF on the final database (sign-off below)
     - delay cells on port branches in the tree stage (42 branches,
       ``FLW-0076``, none of them before ``user_q[6]``/SI; see the
       correction below) and global route (1);
       the reset pins asynchronous in the functional SDC, with the bench's
       reset-release check
   * - Data slew at the clones' SE pins
     - 320.5 ps SS, 321.5 ps FF
     - flow: 16.2 ps of slew slack on the routed database
     - 181 scan enable buffers at the clones, repair_design 30% under the
       limit
   * - Clock slew at TT
     - 61.7 ps at three flop pins
     - 52.7 ps at ``u_sequencer.g_constant[10].value[23]`` (probe at TT on
       the final parasitics)
     - leaf buffers for flops on tree nets, 59 leaf drivers upsized, one
       clone a macro clock pin
   * - Clock skew with macros (own check)
     - 91.9 ps SS, 68.6 ps FF; flops alone 80.6 ps
     - **88.6 ps SS**, 66.1 ps FF; flops alone 38.0 ps (289.6 to 327.6 ps);
       insertion 327.6 ps SS, 220.3 ps FF
     - leaf balance (1,329 pads); the wclk pins were missed (below)
   * - ECO routing round
     - stopped on DRT-1231
     - not needed: threshold swaps closed setup
     - scan enable nets rerouted in the round (runs/011)
   * - Setup
     - +11.6 ps SS
     - flow: +5.5 ps SS after 7 threshold swaps
     - worst path ``u_ingress.lane_word[39]`` to the multiplier operand
       register ``g_tile[7]...g_value[0].g_level[4].g_group[0].x[19]``,
       5.55 ps, as in run 009's multiplier operand select of tile 7

Clock skew: the sixteen wclk pins
---------------------------------

The flops now arrive within 38.0 ps of each other at SS, and every rclk and
clk macro pin sits inside that window. The skew comes from the register
files' wclk pins alone, from 239.0 ps (``g_tile[1]``'s bank B) to about
270 ps. The timer lists a register file's rclk among the register clock
pins but not its wclk, so the tree stage's leaf balance, which takes its
sinks from that list, never saw the wclk clones and padded none of them,
while it padded every other leaf by up to about 45 ps. 6e1da34 added the macro clock pins by name, and the
next commit takes them from the Liberty clock attribute instead (on run
012's tree database the leaves then hold all 16 wclk pins); neither has run
through the flow yet.

Excerpts
--------

Worst setup path at SS (``6_final_paths.txt``)::

   Startpoint: u_ingress.lane_word[39]$_DFFE_PP_
   Endpoint: g_tile[7].u_tile.g_multiply.u_alu.g_value[1].g_level[4].g_group[0].x[15]$_DFF_P_
                           267.35 1176.35   clock network delay (propagated)
                                  5.55   slack (MET)

Worst hold endpoints at FF (``6_final_hold_endpoints.txt``)::

   u_ingress.u_buffer1.u_macro/wd_in[47] (fakeram_256x128)  263.53  264.97    1.44 (MET)
   u_egress.u_buffer1.u_macro/addr_in[3] (fakeram_256x64)  249.30  251.09    1.79 (MET)

Clock report at SS (runs/012-handoff/clock_report_SS.txt, generated by
scripts/clock_report.tcl)::

   group                                          pins   min_ps  mean_ps   max_ps  skew_ps
   sequencer                                      1280    292.6    307.0    327.6     35.0
   egress                                         1658    289.6    303.0    320.8     31.3
   g_tile[1].u_tile.u_regfile.u_bank_b.u_macro       2    239.0    272.7    306.4     67.5
   all clk_core pins                             12726    239.0    306.8    327.6     88.6

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew (scripts/clock_report.tcl)
     - insertion 327.6 ps SS, 220.3 ps FF (pass); **skew 88.6 ps SS
       (fail)**, 66.1 ps FF (pass)
   * - hold buffers
     - 5.10% (7,722 cells, 562.9 um2)
   * - SLVT share
     - 2.5% (1,926 of 76,548 cells)
   * - utilisation
     - 52.15% at the floorplan, 55.44% at the end
   * - floorplan rules, outline
     - pass; 276.480 x 138.240 um at the floorplan and at the end
   * - scan chains
     - 16 chains of 817 to 818 flops, 13,074 of 13,074 flops, 1 lockup latch
   * - pin list
     - 638 ports, all placed on their edges, each with a budget or role
   * - views (make check-views)
     - LEF passes; **liberty_port_budgets fails** at SS, TT and FF on
       scan_in[15], timed on clk_core in the functional SDC but first
       reaching a clk_cfg register (chain 15)
   * - scan shift, four-state reset
     - 16 chains shifted in 1,652 cycles on the final netlist; 688 samples,
       none unknown

Sign-off
--------

``signoff run signoff/qe_engine.toml -j 8 --record`` ran every check on the
final database, GDS and netlists in about 45 minutes. Its last line::

   SIGNOFF FAIL qe_engine (not signed off): 25 passed; failed: clocks,
   electrical; open: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The clocks and electrical checks fail only on their pending rows, which
nothing fails under any more (``nothing fails under the pending row
qe_engine:clocks: remove the row``); the rows are gone from the pending
list. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009
     - Run 012
   * - setup (worst, func SS)
     - +11.6 ps
     - +5.55 ps; +125.0 ps TT, +179.8 ps FF
   * - hold, func
     - -12.1 ps SS, -9.4 ps TT and FF
     - **-1.1 ps SS, -0.2 ps TT** (scan_in[1] to ``user_q[6]``/SI), +0.8 ps
       FF
   * - hold, shift
     - -12.1 ps SS (scan_in[1])
     - **-4.8 ps SS, -9.9 ps TT, -14.6 ps FF** (rst_cfg_n to
       ``u_cfg_reset_sync.stage``/D)
   * - clock slew at TT
     - 61.7 ps
     - 52.7 ps
   * - data slew
     - 321.5 ps FF
     - met in every mode and corner (302.1 ps SS at ``_063537_/A2``)
   * - sign-off clock skew figure, port skew
     - 75.0 ps, 23.2 ps
     - 37.1 ps, 19.2 ps
   * - static IR drop
     - 2.30% VDD
     - 2.31% (16.2 mV)
   * - power at TT (estimate)
     - 150.4 mW
     - 153.9 mW, 11.3 mW of it clock (7.7 mW before), 125.7 mW macros

The two hold classes left open have separate causes:

* scan_in[1]. The flow read +8.5 ps at SS on the routed database, so the
  ECO stage saw nothing to do. This record first said that the tree stage
  had given the port branch two delay cells and that the sign-off
  command's extraction gave the path about 10 ps less. Both were wrong.
  The tree stage's log names no delay cell before ``user_q[6]``/SI, and the
  sign-off path has only ``scan_input_buffer_1`` between pin and flop. The
  difference lies in the reference register: the SDC takes the register
  nearest the mean clock arrival from the arrivals that the timer has when
  it is read, and the flow's stages read it before their parasitics. On
  this run's final database the flow's register came out 8.96 ps late
  once the SPEF was read (+8.46 ps at SS); with the SDC read after the
  SPEF the same path reads -0.50 ps (sign-off, one corner at a time:
  -1.1 ps). Run 013 reads the SDC again in every stage once its
  wires are estimated or extracted.
* rst_cfg_n in shift. The functional SDC now takes hold off the reset
  pins, and the flow repairs with the functional SDC alone, so the
  shift-mode check of the same path, still present in shift.sdc, lost the
  repair that run 009's stricter functional timing had given it. The reset
  is asynchronous in shift as well, and the tester holds it inactive while
  shifting, so constraints/shift.sdc now takes hold off the reset pins too
  (the early sign-off checks pass with it); it has not run through the flow.
