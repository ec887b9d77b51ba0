Gorham-QE integration notes
===========================

Gorham-QE is one expression-evaluation engine of the query accelerator, and
the chip carries sixteen of them between its scan front end and its
aggregation units. Each engine is a flat ASAP7 block with 21 SRAM macros and
78,127 standard cells after the flow (run 021), built for a 1.1 GHz core
clock (909 ps) and timed at SS, 0.63 V, 100 C. Batches come from the fabric
router on a 256-bit AXI4-Stream at the south-west, results leave for an
aggregation unit on a second 256-bit stream at the east, and a 250 MHz
register port on the north edge loads schedules and reads status.

Release 1.2 is the one to integrate. It is a new layout at 1.1's outline,
pins and macro placement, in which the flow itself holds hold inside the
engine at least +6 ps at every corner in both modes, with spare cells for
metal-only fixes (section Release 1.2 below). It was signed off by its
release run 021 (commit a2fc9af), one ``make signoff`` from a clean
checkout. Release 1.0 (commit 3245984, run 013) and release 1.1, 1.0's
layout with a hold ECO (commit 5841ed1, runs 015 and 016), came before it.
The repository carries no tags, and the Gorham-QE README, section Releases,
lists each release with its commits and tool versions. What is seen at the
ports is specified in the Gorham-QE interface, and the floorplan's
positions and derivations are in Gorham-QE floorplan and power grid.

Outline and pins
----------------

The outline is frozen at a die of 276.48 x 138.24 um, a 2:1 rectangle long
east-west, with the core 1.08 um inside it on every side (274.32 x
136.08 um). flow/floorplan.tcl sets it as fixed numbers, so a later
synthesis cannot move it. Positions in these notes count from the die's
south-west corner.

The macros lie along the edges. The two ingress buffers fill the south-west
corner, the schedule SRAM stands on the north edge east of them, the sixteen
register files line both long edges in pairs, and the two egress buffers take
the south-east and north-east corners. The logic fills the middle, with the
crossbar along the east-west centre line.

Pins sit on the die edge, on M5 along the north and south edges and on M4
along the east and west edges, and none lies over a macro. Positions are x
along the north and south edges and y along the east and west edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge, layer
     - Position (um)
     - Neighbour
   * - ``clk_core``, ``rst_core_n``
     - 2
     - south, M5
     - 18.8 and 19.8
     - chip clock spine and reset
   * - ``in_*``
     - 267
     - south, M5
     - 20.8 to 65.5, none from 34.8 to 53.5 (over IN1)
     - fabric router
   * - ``out_*``
     - 259
     - east, M4
     - 44.1 to 94.2
     - aggregation unit
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - 77
     - north, M5
     - 86.8 to 104.8
     - register bus
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - west, M4
     - 86.1 to 136.2
     - scan chain access

Neighbours and port budgets
---------------------------

For the port budgets to hold, each neighbour must sit beside the edge that
holds its pins.

* The fabric router sits against the south edge under the ``in_`` pins, in
  the west half. Its 365 ps budget is sized for a router right beside the
  engine. The chip's clock spine meets the router at the engine's south-west
  corner, where ``clk_core`` enters.
* The aggregation unit lies east of the engine, facing the ``out_`` pins
  between the two egress buffers. It may sit farther away than the router,
  since its budget is 90 ps longer.
* The register bus runs along the north edge over the ``cfg_`` pins, with
  1.8 ns each way.

Every stream and register port signal has its register next to its pin,
with two exceptions. ``out_tready`` drives the enables of the egress output
registers directly, and ``in_tvalid`` only qualifies a registered beat. The
inside figure is the period less the 30 ps of setup uncertainty and the
outside budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Outside, max and min
     - Inside at SS
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``
     - in
     - clk_core
     - 365 ps, 0
     - 514 ps, pin to first register
   * - ``in_tready``
     - out
     - clk_core
     - 365 ps, 0
     - 514 ps, register to pin
   * - ``out_tdata``, ``out_tlast``, ``out_tvalid``
     - out
     - clk_core
     - 455 ps, 0
     - 424 ps, register to pin
   * - ``out_tready``
     - in
     - clk_core
     - 455 ps, 0
     - 424 ps, pin to the egress output register enables
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - clk_cfg
     - 1.8 ns (45% of 4 ns), 0
     - 2.17 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - clk_cfg
     - 1.8 ns, 0
     - 2.17 ns
   * - ``scan_in``, ``scan_out`` in functional mode
     - in, out
     - clk_core, and clk_cfg for ``scan_in[15]``
     - 455 ps, 0
     - idle while ``scan_en`` is 0
   * - ``scan_in``, ``scan_out`` in shift
     - in, out
     - clk_core at 10 ns, and clk_cfg for ``scan_in[15]``
     - 5 ns, 0
     - 4.97 ns
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - none
     - asynchronous (Resets)
     -

Every budget counts from the mean arrival of the engine's clock at its
registers, not from the clock pin. The SDC takes that reference from the
built tree, and sign-off holds the registers on port paths within 5% of the
clock period of it. The mean arrivals and the port registers' distance from
them are given in section Clock, hold and slew figures. For the
budgets to hold, the chip must clock each neighbour's port registers at that
mean arrival, and the neighbour's clock-to-output or setup and the wire to
the pin must fit in its outside budget. The minimum delays are 0, so the
engine's hold at its inputs assumes that no input changes before the mean
arrival, and its outputs change no earlier than that. The register port
counts from the mean arrival of clk_cfg at its flops in the same way.

The SDC also assumes a BUFx8_ASAP7_75t_L driving each clock pin, a
BUFx4_ASAP7_75t_L driving every other input and 10 fF on every output, so
the chip's drivers should be no weaker and its loads no larger.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift
   * - ``clk_core``
     - south edge, x = 18.8 um, M5
     - 909 ps (1.1 GHz), 30 ps setup and 10 ps hold uncertainty, 5% OCV
     - 10 ns, from the same source as ``clk_cfg``
   * - ``clk_cfg``
     - north edge, among the ``cfg_`` pins, M5
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``, same uncertainty
     - 10 ns

``clk_core`` enters on the south edge at IN0's east side, 19 um from the
south-west corner, since the corner itself belongs to IN0. Its tree reaches
every flop and all 37 macro clock pins (``rclk`` and ``wclk`` of each
register file, tied to one net a macro, and ``clk`` of the other five) at
about one depth, in LVT buffers on M5 to M7, with the clock gates cloned at
the leaves. The specification allows 350 ps of insertion delay from the pin
and 80 ps of skew, macro pins included. ``clk_cfg`` has a small tree of its
own for the register port's 385 flops and the scan lockup latch. The tree is
described in Gorham-QE floorplan and power grid, section Clock tree.

Clock, hold and slew figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures change with every run, so they stand together in this one
table. Release 1.1's are run 015's and release 1.2's run 021's, each on its
final database with extracted parasitics. Run 016 repeated run 015's
figures exactly, and run 021 repeated those of run 020, 1.2's first build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1, run 015
     - 1.2, run 021
     - Measured by
   * - Mean ``clk_core`` arrival at the registers
     -
     - 289.2 ps at SS, 220.8 ps at TT, 182.9 ps at FF
     - 291.0 ps at SS, 222.9 ps at TT, 184.9 ps at FF
     - ``signoff`` clocks
   * - Port registers from that mean
     - 45.5 ps
     - 18.8 ps at SS
     - 14.6 ps at SS
     - ``signoff`` clocks
   * - Mean ``clk_cfg`` arrival at the registers
     -
     - not recorded (1.0, run 013: 123.1 ps at SS)
     - 123.2 ps at SS, 91.9 ps at TT, 74.9 ps at FF
     - ``signoff`` clocks
   * - ``clk_cfg`` port registers from that mean
     - 200 ps
     - not recorded (1.0, run 013: 12.7 ps at SS)
     - 12.2 ps at SS
     - ``signoff`` clocks
   * - Insertion delay, pin to the latest flop or macro clock pin
     - 350 ps
     - 318.3 ps at SS, 202.7 ps at FF
     - 318.8 ps at SS, 202.9 ps at FF
     - scripts/clock_report.tcl
   * - Skew, macro clock pins included
     - 80 ps
     - 43.3 ps at SS, 28.7 ps at FF, estimate. Sign-off: 45.6 ps at SS
     - 42.3 ps at SS, 27.3 ps at FF, estimate. Sign-off: 40.2 ps at SS
     - scripts/clock_report.tcl
   * - Clock slew
     - 60 ps at TT
     - 55.0 ps
     - 48.7 ps
     - ``signoff`` clocks
   * - Setup slack
     - at least 0
     - +8.33 ps at SS, +133.4 ps at TT, +189.1 ps at FF
     - +4.61 ps at SS, +122.1 ps at TT, +176.9 ps at FF
     - ``signoff`` slack
   * - Hold slack
     - at least +6 ps, as block margin
     - +15.0 ps at SS and +13.3 ps at TT at an ingress validity flop, +7.4
       ps at FF at an ingress buffer data input (estimate), in both modes
     - +16.8 ps at SS, +14.9 ps at TT and +7.7 ps at FF, the worst from
       ``scan_in[5]`` to an ingress validity flop, in both modes
     - ``signoff`` slack and goals
   * - Data slew
     - 320 ps
     - met at every corner in both modes
     - met at every corner in both modes
     - ``signoff`` electrical
   * - Hold buffers
     - 10% of standard-cell area
     - 5.28% (7,967 cells, 580.8 um2), estimate
     - 5.70% (8,747 cells, 637.6 um2), estimate
     - scripts/hold_buffers.tcl

The pin list and clock reports of run 013 (1.0) are committed in
runs/013-handoff/, and those of run 015 (1.1) in runs/015-handoff/. Run
021's (1.2) pin list equals 1.1's but for its source line, and its clock
reports and spare-cell list are in runs/021-handoff/.

Resets
------

Both resets are active low and asynchronous at their pins. Each is
synchronised in its own domain by a two-flop synchroniser whose output resets
the domain's logic synchronously, since ASAP7's scan flops have no
asynchronous reset. Each clock must therefore run for at least four of its
own cycles while its reset is asserted (3.6 ns of ``clk_core``, 16 ns of
``clk_cfg``). The macros are not reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Reset
     - Domain
     - Functional SDC
     - Asserted alone
   * - ``rst_core_n``
     - clk_core
     - 909 ps from the pin, clock latency ignored, no hold check
     - All core state returns to reset, both ingress and both egress buffers
       are emptied, and the crossings' core ends are cleared.
       ``in_tready`` and ``out_tvalid`` fall at once, and a packet being
       sent is cut off without ``out_tlast``. The schedule SRAM keeps its
       contents. A core register access pending when the port sees the reset
       is acknowledged once when the crossing is up again and sets
       ``LINK.ABORTED``
   * - ``rst_cfg_n``
     - clk_cfg
     - 4 ns from the pin, clock latency ignored, no hold check
     - The port's state, the staged slots and ``LINK`` return to reset, and
       ``cfg_ack`` goes low. The core and its evaluation go on, and no
       transfer to the core is started or repeated. A ``cfg_req`` already
       high is ignored until it has been seen low once

The two resets need no order. A crossing between the domains goes down when
either side enters reset, and comes up only when both ends are cleared and
each side has seen, through a synchroniser, that the other is released. A
reset of either pin, of any length, therefore neither starts nor repeats a
transfer. At power-up we assert both, run both clocks, and release them in
either order (the testbench holds both for 12 ``clk_cfg`` cycles). A beat or
a register request may be offered from the first cycle after the release,
and ``in_tready`` rises at the third ``clk_core`` edge after the release of
``rst_core_n``. An access to a core register made while ``LINK.CORE_DOWN``
is 1 waits, unacknowledged, until the crossing is up. The full table of
outcomes is in the Gorham-QE interface, section Resets.

The chip's reset sources are asynchronous to both clocks, so the functional
SDC bounds each reset pin by a maximum delay with clock latency ignored and
takes hold checks off both pins. ``rst_core_n`` reaches its synchroniser's
first stage and also the gates that drop ``in_tready`` and ``out_tvalid``,
so those two outputs fall within the cycle in which the reset falls,
whatever the phase of ``clk_core``. The router and the aggregation unit
should treat that fall as asynchronous. The exception rests on each
handshake rising only from its own register, which the synchronised reset
holds at 0 for two ``clk_core`` edges after the release, so no edge samples
a handshake that the reset pin raised. The testbench checks this after
every release of ``rst_core_n`` (failure message "within two clk_core edges
of a rst_core_n release").

In shift mode the reset pins are bounded by one shift period, and hold from
them is not checked either. The pins are as asynchronous in shift as in the
functional mode, and the shift SDC assumes that the tester holds both
inactive while it shifts, so a hold check from them means nothing. The
tester must therefore hold both ``rst_core_n`` and ``rst_cfg_n`` inactive
(high) for the whole of every shift.

Scan
----

The engine has full scan. Sixteen chains run through every scan flop, and
the clock gates take ``scan_en`` as their test enable. ``scan_en`` = 1
selects shift, in which every scan flop takes the previous flop of its chain
and every clock gate passes its clock. In functional mode ``scan_en`` must be
held at 0, and ``scan_in`` is ignored.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops (run 013)
     - Clock
   * - 0 to 14
     - ``scan_in[k]`` to ``scan_out[k]``
     - 817 or 818 each
     - clk_core
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - 817 or 818
     - the 385 register port flops on clk_cfg, the lockup latch, then
       clk_core flops

The core flops are cut into 16 east-west bands of equal flop count, and
chain k takes the k-th band from the south, running east along its lower half
and back west along its upper half. Both ends of every chain therefore lie
near the west edge and the scan pins. The specification allows at most 16
chains, with lengths within 10% of each other.

The scan flops (SDFH) have only an inverted output, and the latch does not
invert, so ``scan_out[k]`` shows the bit that entered the chain as many cycles
earlier as the chain has flops, inverted when that number is odd.
scripts/scan_chains.tcl writes each chain's length and polarity for a given
database. In run 013 the shift simulation passed through all 16 chains on the
final netlist, in 1,652 cycles.

The lockup latch, ``scan_lockup_latch`` (DLLx1), joins the register port's
flops to the core flops in chain 15. It is clocked by ``clk_cfg`` and is
transparent while ``clk_cfg`` is low. In shift both clocks come from one
tester source, and the core tree is some 200 ps longer than the register
port's, so a bit launched on a rising edge moves on behind the latch only at
the falling edge, 5 ns later. That gives the first core flop half a shift
cycle each for hold and setup. The shift SDC times both clocks as one 10 ns
clock with their edges together at the pins, so the chip must drive
``clk_core`` and ``clk_cfg`` from one source during shift. Chain 15 begins
at register port flops, so both SDCs time ``scan_in[15]`` from the mean
arrival of ``clk_cfg`` and the other scan inputs from that of ``clk_core``.
In shift the functional ports keep their functional budgets.

Power
-----

The engine has one supply domain with two rails, VDD and VSS. M1 and M2
carry the cell rails. M5 straps (0.12 um, a VDD and VSS pair every 2.7 um)
cross every macro to reach its M4 supply pins, and M6 and M7 straps join them
to the mesh. M8 and M9 carry the block's mesh and nothing else, since signals
route on M2 to M7. The lower layers are given in Gorham-QE floorplan and
power grid, section Power grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M8
     - horizontal
     - 1.6
     - 10.8, VDD and VSS alternating every 5.4
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8, VDD and VSS alternating every 5.4
     - mesh, and the block's supply pins

flow/pdn.tcl makes the M9 straps the block's supply pins, and the chip feeds
the engine through them. Because the straps of one rail repeat every 10.8 um,
a 16 um bump pad always covers at least one strap of its own rail.

Sign-off feeds the block as the chip does, from bump pads 16 um wide on a
25 um grid, VDD and VSS alternating as on a checkerboard, so that each rail
has a pad every 50 um. The grid is centred on the die, with pad centres at
x = 13.24 + 25i um and y = 19.12 + 25j um (11 columns and 5 rows), VDD
where i + j is even. The feed points lie along each M9 strap under each pad
of its rail, at the pad's centre and 6 um to either side, 138 on VDD and 102
on VSS. ``make feed-points`` prints them, and they stand as the power
sources of the sign-off configuration.

The static drop is computed at the workload's power as the sign-off command
reports it for each instance. To each macro's power from its abstract
model, the sign-off configuration adds the plan's full-load figure for that
macro. In run 013 the engine drew 152.9 mW at TT. The macros took 125.7 mW
of it, which is 83.7 mW from their abstract models and 42.0 mW of the
plan's figures, and the rest of the engine took 27.2 mW, 10.2 mW of it
clock power. The drop was 2.31% on VDD (16.2 mV, at the B bank of tile 0's
register file) and 2.08% on VSS (14.5 mV), against 3% for each rail. All of
these figures are estimates, because they rest on the abstract SRAM models.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Abstract model, each (mW, run 013)
     - Plan's full load, each (mW)
     - In the IR analysis, each (mW)
   * - fakeregfile_64x64
     - 16
     - 4.38
     - 1.5
     - 5.88
   * - fakeram_256x128
     - 2
     - 3.09
     - 4.0
     - 7.09
   * - fakeram7_64x256
     - 1
     - 3.10
     - 4.0
     - 7.10
   * - fakeram_256x64
     - 2
     - 2.17
     - 3.0
     - 5.17
   * - All macros
     - 21
     - 83.7
     - 42.0
     - 125.7

Estimates
---------

The kit ships only typical Liberty for the four macros, which the flow and
sign-off use at every corner with a 10% derate, and the macros' power in the
IR analysis comes from the same models. These figures rest on those abstract
models and are estimates:

* the slack of every path into or out of a macro, the register-file read
  (218 ps typical, 240 ps derated at SS) among them
* hold at the roughly 1,400 macro inputs, which is checked against the
  macros' 50 ps hold at every corner, and so the delay cells placed for it
  and the hold-buffer figure that counts them
* the clock arrival at the 37 macro clock pins, and with it the skew with
  macro pins included (43.7 ps at SS and 28.7 ps at FF in run 013)
* the static IR drop (2.31% and 2.08%) and the power (152.9 mW) of run 013

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into the
build folder. The exact names are those the Makefile gives, and this table
is the one place to correct them. Release 1.2's views come from the flow's
final database (``build/flow/``). Its LEF and pin list equal 1.1's but for
their source lines, so a chip floorplanned on 1.1 takes it unchanged. Its
GDS, netlists, SPEF, Liberty models and SDC files are new, and the
spare-cell list is added. Release 1.1's views came from its hold ECO's
database, which ``make eco-views`` builds into ``build/eco/`` at 1.1's build
commit 5841ed1.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Use
   * - Layout
     - ``build/flow/6_final.gds``
     - Chip assembly and DRC. The macro cells are empty, because the kit
       ships no layout for the fakeram and fakeregfile macros
   * - Netlist
     - ``build/flow/6_final.v``
     - Chip timing, simulation and equivalence, without physical cells
   * - Physical netlist
     - ``build/flow/6_final_physical.v``
     - The same with the physical cells (taps, fillers and decaps), for LVS
       and supply connectivity
   * - Parasitics
     - ``build/flow/6_final.spef``
     - Extracted parasitics of the final database, with the netlist for
       flat chip timing
   * - Abstract
     - ``build/flow/qe_engine.lef``
     - Outline, pins, supply pins and obstructions, for the chip's floorplan
       and routing
   * - Timing models
     - ``build/flow/qe_engine_slow.lib``, ``qe_engine_typical.lib``,
       ``qe_engine_fast.lib``
     - The engine's timing at SS, TT and FF, for chip timing with the engine
       as one cell
   * - Constraints
     - ``build/flow/qe_engine_func.sdc``, ``qe_engine_shift.sdc``
     - The engine's constraints for each mode
   * - Pin list
     - ``build/handoff/pin_list.txt``
     - The pins, generated from the final database
   * - Clock reports
     - ``build/handoff/clock_report_SS.txt``, ``clock_report_FF.txt``
     - Insertion delay and skew at each macro and flop group, at SS and FF
   * - Spare cells
     - ``build/handoff/spare_cells.txt``
     - Each spare group's cells and place, for metal-only fixes

Release 1.2
-----------

Release 1.2 is a new layout at 1.1's outline, pins and macro placement. The
flow repairs hold at global route to 11 ps at SS, TT and FF in both modes,
and its post-route stage repairs setup, hold and slew again on the
extracted wires, so that hold inside the engine is at least +6 ps without
an ECO. The reason for the 6 ps is given under Release 1.1 below. 58 groups
of spare cells (986 cells, 0.98% of the cell area, with every point of a
row within 17.5 um of a group) are placed through the logic for metal-only
fixes. Their gates' inputs are tied, and their flops hang on clk_core's
tree. ``build/handoff/spare_cells.txt`` lists them.

The chip's port timing must take one change with 1.2. Its mean clk_core
arrival at the registers (section Clock, hold and slew figures) is 1.8, 2.1
and 2.0 ps later than 1.1's at SS, TT and FF, because the tree was built
again on 1.2's placement, which holds 116 spare flops. The chip clocks the
neighbours' port registers at that arrival.

Release 1.1
-----------

Release 1.1 keeps 1.0's outline, pins, placement and clock tree, and adds
delay cells on short paths so that hold inside the engine is at least +6 ps
at SS, TT and FF in both modes. The 6 ps is a block margin, taken from the
observation that flat timing of a chip can read a block's inner hold 4 to 6
ps worse than the block's own sign-off does. It is not taken from a report
of this chip. It comes on top of the 10 ps hold uncertainty, the 5% OCV and
the macros' 10% derate that the SDC carries.

The ECO removed fill and decap, added 253 BUFx2_ASAP7_75t_R cells, placed
them with every other cell locked, filled the gaps again and routed the
changed nets. Sign-off's frozen check counts 253 cells added, none removed,
resized or moved, and 579 nets rerouted (505 whose pins changed, the rest
neighbours that the router moved). The new cells are spread through the
logic in the gaps that fill left, none more than 12.5 um from where the
repair put it. They feed flops and macro pins in these units (``make
eco-cells`` at 5841ed1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Of which feed a macro input
   * - Tiles
     - 132
     - 58, mostly register-file wdata
   * - Ingress
     - 75
     - 30, ingress buffer wd_in
   * - Egress
     - 20
     - 3, egress buffer addr_in
   * - Sequencer
     - 19
     - 3, schedule SRAM wd_in
   * - Configuration crossing
     - 7
     - none

Most of the cells that feed no macro input repair scan paths, where one
flop's output feeds the next flop's SI pin. The worst hold after the ECO is +7.4 ps at FF, at
``u_ingress.u_buffer1.u_macro/wd_in[6]``, and setup at SS lost 0.34 ps.
Clock insertion, skew and slew are as in 1.0 within 0.4 ps.

Open items
----------

Release 1.2 has nothing open in sign-off: its release run 021, one ``make
signoff`` from a clean checkout of a2fc9af, passed every check of the
sign-off command and every project check, and the release bars passed on
that build. Setup at SS has 4.61 ps of room, on the path from the ingress
lane registers to tile 7's multiplier.

These points concern the chip as well.

* The 3% IR limit covers the drop inside the engine from its feed points.
  The drop in the chip's grid above those points adds to it, and how the two
  share the supply margin is not yet set.
* The IR figure holds for bumps placed as above. A chip whose bump grid falls
  differently on an engine needs the drop recomputed with its own feed
  points.
* The committed SDC takes its mean-arrival reference from a procedure of the
  sign-off installation (``at_mean_arrival``), so an SDC used outside that
  installation needs the reference written out.
* Only the functional and shift modes are constrained, and the hand-off holds
  no test patterns. The shift simulation checks the chains only.
