Gorham-QE floorplan and power grid
==================================

The engine is laid out along its data flow. Batches enter at the south-west,
next to the router, and cross two ingress buffers into an array of eight ALU
tiles. Results gather along a crossbar spine in the middle of the array and
leave at the east through two egress buffers toward the aggregation unit. The
register port and the schedule SRAM sit on the north edge. flow/floorplan.tcl
builds all of this from queries on the netlist, so positions follow the
outline whenever it changes, and flow/pdn.tcl adds the power grid.

Outline
-------

Utilisation counts standard cells and macros over the core, and starts at
52%. The standard-cell area is taken from the netlist after the scan flop
swap (below), since the scan flops are part of what placement starts with.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells by outline, scan flops included
     - 9,812 um2
   * - Macros (21)
     - 9,515 um2
   * - Core area, (cells + macros) / 0.52
     - 37,167 um2
   * - Core, height rounded up to whole row pairs (0.54 um)
     - 274.32 x 136.08 um (37,329 um2)
   * - Die, 2:1, core plus 1.08 um (four rows) on every side
     - 276.48 x 138.24 um

The core height comes from solving (2H - 2m)(H - 2m) = A for the die height
H, with the margin m and core area A. The outline is recomputed on every run
until the RTL freezes, and is then fixed at the frozen figure.

Macros
------

Every macro has its pins on its west edge, on M4. Placed in R0 its pins face
west, and mirrored about the y axis (MY) they face east. Positions are the
lower-left corners after placement snaps the pins onto the M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Position (um)
     - Orientation
     - Pins face
   * - IN0, fakeram_256x128
     - ``u_ingress.u_buffer0.u_macro``
     - 1.08, 1.10
     - MY
     - east
   * - IN1, fakeram_256x128
     - ``u_ingress.u_buffer1.u_macro``
     - 35.80, 1.10
     - R0
     - west
   * - Schedule, fakeram7_64x256
     - ``u_sequencer.g_bank[0].u_schedule.u_macro``
     - 52.54, 90.34
     - MY
     - east
   * - OUT0, fakeram_256x64
     - ``u_egress.u_buffer0.u_macro``
     - 258.66, 1.10
     - R0
     - west
   * - OUT1, fakeram_256x64
     - ``u_egress.u_buffer1.u_macro``
     - 258.66, 95.14
     - R0
     - west

IN0 sits in the south-west corner and IN1 18 um east of it, on the south
edge. Their pins face each other across that 18 um channel, which holds the
writer and the two lanes. The schedule SRAM stands on the north edge against
the east side of the ingress column, with its 512 data pins facing the
sequencer. OUT0 and OUT1 take the south-east and north-east corners, with the
egress logic and the ``out_`` pins between them.

Tile rows
~~~~~~~~~

Each tile's two register-file banks (``g_tile[i].u_tile.u_regfile.u_bank_a``
and ``u_bank_b``) sit on the core edge, bank A mirrored and bank B in R0, so
that their pins face each other across a 4.32 um channel. Both banks take
the same write register, and the two pins of one write bit sit at the same
height, so those nets can cross the channel straight on M4. The read and
address nets leave it on M3 and M5 (120 and 90 tracks) or over the banks on
M5 to M7. The channel is a hard placement blockage. A pair is 21.04 um wide,
and the ALU lies between its pair and the spine.

.. list-table::
   :header-rows: 1

   * - Row
     - Tiles, west to east
     - Span (um)
     - Pair west edges (um)
   * - South, y = 1.10
     - 0, 1, 7 (multiply), 5 (logic)
     - 66.53 to 244.66
     - 66.53, 105.79, 164.70, 223.61
   * - North, y = 109.15
     - 2, 3, 4, 6 (logic)
     - 105.79 to 244.66
     - 105.79, 145.04, 184.36, 223.61

A row runs from 14 um past the macro at its west end to 14 um short of the
egress buffer, except that the north row starts 20 um east of the schedule
SRAM to leave the sequencer room in front of its pins. Within a row the pairs
are spread in proportion to tile width, the multiply tile counting twice. For
a row of span S, tiles of width w (1 or 2) and pair width p, neighbouring pair
centres lie u (w1 + w2) / 2 apart, with u = (S - p) / (sum of w - (w of the
end tiles) / 2). At this outline both rows come out at u = 39.28 um, so the
pairs of the two rows happen to line up in columns. The logic tiles sit at
the east ends, next to egress, and the multiply tile near the middle of the
south row.

Spacing, halos and taps
~~~~~~~~~~~~~~~~~~~~~~~

Rows shorter than 14 um get no tap cells, so macros either touch the core
edge or stand at least 14 um apart, and any narrower gap in a row is a hard
placement blockage. At this outline the pairs stand 18.2 to 37.9 um apart,
so only the bank channels are blocked. Every macro has a 2 um halo in which
rows are cut. Tap cells (TAPCELL_ASAP7_75t_L) stand every 25 um along each
row and at both ends, within the 30 um that sign-off allows.

Pins
----

Pins sit on the die edge, on M5 along the north and south edges and on M4
along the east and west edges. No pin sits over a macro.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``clk_core``, ``rst_core_n``
     - south, at IN0's east side
     - 18.8 and 19.8
   * - ``in_*``
     - south, between IN0 and IN1 and east of IN1
     - 20.8 to 65.5, except 34.8 to 53.5 over IN1
   * - ``out_*``
     - east, between OUT0 and OUT1
     - 44.1 to 94.2
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - north, over the sequencer
     - 86.8 to 104.8
   * - ``scan_*``
     - west, above the ingress buffers
     - 86.1 to 136.2

The south-west corner itself is IN0's, so the core clock enters on the south
edge at IN0's east side, 19 um from the corner.

Scan flops
----------

Synthesis maps every register to DFFHQN, with DFFHQx4 barred because it has
no scan twin. Arrays of registers are mapped to flops before Yosys can merge
same-cycle writes into wider rows, so every flop keeps the name of its RTL
element (the sequencer's step words are the case in point), and the slots'
lane codes keep their binary encoding (flow/synth_memories.tcl). The floorplan stage swaps each DFFHQNx1 to x3 for SDFHx1 to x3
of the same flavour. Both have only an inverted output with the same
function, so the swap keeps the logic unchanged. SE goes to ``scan_en`` now,
and SI is tied to the flop's own QN until the chains are stitched, so no
input floats and the placer sees the enable's real load. Functional mode
holds ``scan_en`` at 0, and repair passes over a constant net, so placement
lifts that case while it repairs and builds the enable's buffer tree.

Scan chains
-----------

flow/scan.tcl stitches the chains after detailed placement and before the
clock tree. All 13,075 scan flops are on a chain, and none is left off. The
16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 817 or 818 flops
each.

The core flops are cut into 16 horizontal bands of equal flop count, and
chain k takes the k-th band from the south. A chain runs east along the lower
half of its band and back west along the upper half, so both of its ends lie
near the west edge, where the scan pins are. Each ``scan_in`` pin gets an input
buffer, and each ``scan_out`` pin keeps its output buffer, whose tie-low cell
gives way to the chain's last flop.

The 385 register port flops (clk_cfg) open chain 15, the northernmost, in
nearest-neighbour order. A lockup latch, ``scan_lockup_latch`` (DLLx1), joins
them to the core flops that fill the rest of that chain, and no other chain
crosses a domain. The latch is clocked by clk_cfg and is transparent while
clk_cfg is low. In shift both clocks come from one tester source, but the core
tree is some 200 ps longer than the register port's, so a core flop fed
straight from a clk_cfg flop would see its data change before its own clock
edge. Behind the latch, a bit launched on a rising edge moves on only at the
falling edge, 5 ns later, which gives the first core flop half a shift cycle
of hold margin and leaves the other half for setup.

A synchroniser's first stage is always followed in its chain by its own
second stage, so its output reaches no other flop and no chain ends on it.

SDFH has only QN, so every flop inverts the bit it shifts, and the latch does
not. ``scan_out[k]`` therefore shows the bit that entered the chain as many
cycles earlier as the chain has flops, inverted when that number is odd:
chains 0 to 12 (817 flops) invert and chains 13 to 15 (818 flops) do not.
scripts/scan_chains.tcl traces the chains and writes their lengths and
polarities for the shift simulation.

Spare cells
-----------

Groups of spare gates are spread over the standard-cell area, so that a
later fix can be made in metal alone. flow/spares.tcl adds them after the
chains are stitched and before the clock tree. Every point of the row area
must lie within 25 um of a group's centre.

The core is cut into a grid of 11 x 6 cells of 24.94 x 22.68 um, and each
grid cell gets one group at its centre. No point of a grid cell is more than
half its diagonal, 16.9 um, from that centre. Where the centre falls on a
macro, its halo or a bank channel, the group moves to the nearest place in
the same grid cell that has room for it in three rows, which puts it beside
the macro. A group that would land within half a pitch of another is left
out, and so are grid cells that lie wholly under macros. This gives 58
groups, 18 of them moved beside a macro. Three grid cells under IN0, two
under the schedule SRAM and three over register-file pairs have none of
their own. scripts/spare_cells.tcl samples the row area on a 1 um grid and
at the ends of every row, and the farthest point lies 17.5 um from its
nearest group, at the east edge beside OUT0.

The kinds follow the fixes that this RTL is likely to need: the control of
the sequencer and the stream handshakes, the step, strip and lag counters,
and the muxes of the operand select, the crossbar and the egress words.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - In all
     - Typical fix
   * - ``inv``
     - INVx1
     - 3
     - 174
     - an enable or valid of the wrong polarity, and the inverted select of
       a mux built from ``ao22``
   * - ``nand2``
     - NAND2x1
     - 3
     - 174
     - a missing term in a decode or enable, and an AND with an inverter
   * - ``nor2``
     - NOR2x1
     - 2
     - 116
     - a stall or clear that must also block a handshake or a counter
   * - ``ao22``
     - AO22x1
     - 2
     - 116
     - one bit of a two-way mux on the datapath, or an enable made of two
       qualified terms
   * - ``oai21``
     - OAI21x1
     - 1
     - 58
     - a ready or load condition of the form (a or b) and c, inverted
   * - ``xnor2``
     - XNOR2x2
     - 1
     - 58
     - a counter bit or an equality compare, such as a wrong wrap value
   * - ``buf``
     - BUFx2
     - 2
     - 116
     - a split load, or hold delay on one path, as the flow's own delay cells
   * - ``dff``
     - DFFHQNx1
     - 2
     - 116
     - a missing pipeline or handshake register, or a sticky status bit
   * - ``tie``
     - TIELOx1
     - 1
     - 58
     - holds every input of its group low

A group is 17 cells and 1.88 um2, so the 986 cells take 109.1 um2. That is
1.08% of the standard-cell area (fill, decap and taps left out) when they
are added, and 1.00% after the clock tree and its repair. The later repair
stages add a few hundred um2, so the final share stays near 1%. The gates
and tie cells are RVT, the flavour of 45,960 of the 51,870 logic cells of
the netlist, and the flops are LVT like all 13,074 of its flops. A swap of
flavour changes the cell's implant layers, so it could not be part of a
metal-only fix.

Each group's TIELOx1 drives every input of the group, the flops' D included,
and every output is left open. Gates, tie cells and tie nets are dont_touch,
so that repair neither removes, resizes nor buffers them. Note that the
database then refuses any new connection to them (ODB-0369), so an ECO
clears dont_touch on the cells it uses before it connects them. The flops
are not dont_touch, because the tree builder stops on a flop that is
(ODB-0370). They drive nothing and no timing path starts or ends at them, so
repair leaves them alone.

The spare flops are plain DFFHQNx1, clocked from the clk_core net that
flow/cts.tcl builds its tree from. The tree builder gives them leaves like
any free flop, and the leaf balance and the skew figures count them, so an
ECO that uses one needs no new clock wire. They are added after stitching,
so flow/scan.tcl never sees them, and they stay off the chains.
scripts/scan_chains.tcl counts every flop without scan as a miss except
those named as spares. A flop that an ECO puts into use is therefore neither
scanned nor covered by the shift simulation.

Every spare is named ``spare_rROW_cCOLUMN_KIND_N``, with rows counted from
the south and columns from the west from 0, for example
``spare_r3_c5_nand2_1``. The tie cell of that group is ``spare_r3_c5_tie``
and its net ``spare_r3_c5_tie_low``. ``make spare-list`` writes the
instance, kind, master and lower-left corner of every spare to
``build/handoff/spare_cells.txt``, and ``make picture`` draws the groups in
purple.

Clock tree
----------

flow/cts.tcl builds the clk_core tree from the south-west corner pin so that
every flop and all 37 macro clock pins sit at about the same depth. The
specification allows 350 ps of insertion delay and 80 ps of skew, macro pins
included.

The RTL places a clock gate at the head of each tile, of the ingress
validity groups, of the egress unit and of the schedule staging, 308 in all.
A tile gate clocks some 830 flops spread over 100 um or more, and a tree
built below each such gate is five levels deep before the gate's own delay
is counted. The stage therefore moves the gating to the leaves:

* The five gates behind the egress unit's gate take the unit's clock
  instead, with the two enables ANDed. Both gates latch their enables while
  the clock is low, so the gated clock is the same with one gate in its path.
* Every gate that clocks more than 20 flops, or flops more than 20 um apart,
  is cloned, one ICGx3 for each cluster of nearby flops. The clusters come
  from halving the flops along their longer side until each fits.
* Each gated macro clock pin gets a clone of its own, an ICGx8DC, because a
  macro clock pin loads a gate like twenty-five flops. With one clone for
  both pins of a register file, its clock pins saw 75 ps of slew at TT in
  run 009.

The clones share their gate's enable and ``scan_en``. Each group of up to
eight nearby clones gets a BUFx4f on its test enable, because in run 009 one
enable net reached 49 clones across two tiles and its far end missed the
320 ps slew limit by 1.5 ps once routed. repair_design then builds the
levels above those buffers with slew held 30% under the limit. About 620
clones stand where leaf buffers would, and only the clk_core and clk_cfg
nets then get a tree, in LVT buffers (BUFx8, BUFx12, BUFx16f) routed on M5
to M7 and sized with M5's wire resistance.

The three ungated macros (the ingress buffers and the schedule SRAM) are
taken off the clock before the tree is built and get a buffer beside the
nearest clock gate on clk_core, fed from that gate's clock. Each gate's
clock is found by tracing its clock pin back to a port, because the tree
builder gives every net a name of its own, and the register port's gates on
clk_cfg are left out. A macro that still arrives after
the gated flops' mean takes its clock one level further up the tree. The
tree builder also hangs a few flops straight on nets that drive its own
buffers, and the long wire of one of them gave run 009 its worst clock slew
(61.7 ps at TT against 60, at ``u_sequencer.batch_done``). Those flops get a
leaf buffer of their own. The other two misses (60.1 ps) were flops on an
ICGx3 clone with 20 flops, which the upsizing below covers.

Two steps then shape the leaves on estimated wires at SS:

* Every leaf driver whose sinks see more than 65 ps of slew is upsized
  (ICGx3 to ICGx4 and so on). A gate-driven edge is about 1.45 times slower
  at SS than at TT, and routed leaves came out up to 16% slower than the
  estimate, so this leaves about 12 ps for the routed wires.
* The builder's leaves arrive over about 95 ps, more than the 80 ps of
  skew that the specification allows with the macros. Every leaf whose
  sinks arrive more than 40 ps before the latest leaf gets a BUFx4 ahead of
  its clock input, one round at a time, until none does. In run 009 the
  routed tree kept the differences between leaves within 20 ps of the
  estimate's, so the routed skew should stay near 60 ps.

The latest leaf is left alone, so the padding does not add to the insertion
delay.

clk_cfg gets its own small tree. Its 385 flops and the scan lockup latch
are not part of the clk_core figures.

After the tree the SDC is read again, so that the port budgets count from the
tree's mean arrival, and setup and hold are repaired at both corners with
``scan_en`` free, so that the shift paths get their hold repair too. The
hold margin is 5 ps. scripts/clock_report.tcl gives the insertion delay and
skew of every flop group and macro.

Routing and timing repair
-------------------------

Global route uses M2 to M7 for signals and M5 to M7 for clocks, and from
this stage on the signal wires take the per-layer values that
scripts/fit_wire_rc.py fitted to the extraction of 1.0's routed database
(flow/wire_rc.tcl). The tree stage keeps the kit's values, to which its
balancing is tuned. On 1.0's netlist the fit lowers M2's capacitance by 24%
and its resistance by 45%. At the endpoints that are worst once routed it
takes 1.5 to 2 ps off the mean hold loss, but reads setup 13 to 21 ps better
than routed. On 1.2's layout (run 019) global route began at +10.77 ps of
setup at SS with the fit, where the kit's values had read -15.78 ps on the
same tree, and worst setup at SS went from +20.17 ps at the end of global
route to -14.05 ps on the routed wires. Whether the fit is worth keeping is still to be
judged on a 1.2 layout with both values.

Repair at global route runs at SS, TT and FF, first with the functional SDC
and ``scan_en`` free, then with the shift SDC, whose cross-clock hold paths
the functional SDC sets false. Between modes the timer's constraints are
cleared, because read_sdc adds to the constraints already read. Hold is
repaired to 11 ps: at the 20 endpoints of each corner that are worst once
routed, run 017 measured a mean loss of 5.6 to 8.2 ps from global route to
the routed wires on the fitted values, and 3 ps are added. Single
endpoints lost up to 18.9 ps there, so the post-route stage takes the last
picoseconds up to its 7 ps. Setup is repaired to 20 ps, because on the
fitted values setup at SS read 21 ps better than routed on average at
those endpoints, and hold repair keeps that much setup where it can.

The post-route stage times both modes at every corner on the extracted
wires of the routed database, and counts the pins over their slew or
capacitance limit and the clock pins over 57 ps of slew at TT. If nothing
is under 0 ps of setup or 7 ps of hold and nothing is over a limit, the
database goes on unchanged. Otherwise fill is removed; slew and capacitance
are repaired to 10% under their limits; each clock driver over the clock
bound takes the next larger size of its cell (flow/clock_slew.tcl, where
every clock gate and buffer of the library but ICGx8DC and BUFx24 has one,
or the stage stops); setup
and hold are repaired with every unchanged cell locked; each endpoint that
repair_timing leaves under 9 ps gets delay cells right at its pin; and the
nets of new, resized and moved cells lose their wires. A pin access session
(flow/post_access.tcl) then places the fill, computes pin access as the
routing round will, and takes the wires off every net that touches a cell
pin where a routing window could part the touch from the pin's access
points. The round routes those nets from their guides, and the database is
extracted and timed again. The stage fails on negative slack, a marker or
an open net. A hold figure between 0 and 7 ps, a slew or capacitance over
its limit, or clock slew over 60 ps at TT gives a warning, and the database
goes on to sign-off, which judges it. A routing round that still stops on
DRT-1231 logs the pin's row neighbours and runs again with that pin's net
routed afresh, up to three rounds.

The touches that the pin access session looks for caused the DRT-1231
stops of run 019. 1.1's ECO rounds (runs 014 to 016) stopped at the SE pin
of an SDFHx1 as well, but were not studied again. The SE, SI and D pins of the SDFHx scan
flops carry M2 shapes (SE an M2 bar about 1 um long), and detailed route
leaves some of their nets touching them away from any access point, often
where it cut a wire at the edge of a routing window. A round on a routed
database opens every window in its first pass and takes a pin into each
window in which its net touches it; where none of the pin's access points
lies in that window, it stops. A touch is kept where it stands on one of
the master pin's access points, or where every routing cell that holds it
also holds the pin's preferred access point. On 1.2's repaired database 61
nets (10 D, 20 SE and 31 SI pins) lose their wires this way, and the round
ran once, clean, in 19 minutes (run 020).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 2.7, VSS 0.192 from VDD
     - straps over cells and macros
   * - M6
     - horizontal
     - 0.288
     - 5.4, nets alternating every 2.7
     - joins M5 to M7
   * - M7
     - vertical
     - 0.544
     - 10.8, nets alternating every 5.4
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8, nets alternating every 5.4
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8, nets alternating every 5.4
     - mesh and block pins

Signals route on M2 to M7, so M8 and M9 carry power only. The macros have
their supply pins on M4. A VDD and VSS pair of M5 straps every 2.7 um puts
three pairs over every 8.36 um register file, and the straps land on those
pins through V4. The first grid had half these densities on M5, M6 and M7,
and its static drop reached 6.85% at the register files, because the 1.5 mW
of each file ran through a single M5 strap to M6 straps 10.8 um apart. M5 to
M7 carry little signal routing, so the denser grid costs few tracks. The via arrays between M6 and M8 use
a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, which keep
the V6, V7 and V8 cuts at their 45 and 57 nm spacing.

The chip feeds the block from bump pads 16 um wide, VDD and VSS alternating
on a 25 um grid, so that each rail has a pad every 50 um. The feed points are
on the M9 straps under each pad, three along each strap. ``make feed-points``
prints them as ``sources.VDD`` and ``sources.VSS`` lines for the ``[power]``
table of the sign-off configuration. A 16 um pad always covers at least one
M9 strap of its own rail, since the straps of one rail repeat every 10.8 um.
