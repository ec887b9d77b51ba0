Gorham-QE plan
==============

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The chip carries 16 of them between its scan front end and its
aggregation units. The host compiles a filter or projection into a static
schedule of up to 64 steps, and the engine runs that schedule over batches of
128 rows and up to eight 32-bit columns, on eight typed ALUs. It is built flat
in ASAP7 at 1.1 GHz (909 ps), around 21 SRAM macros and about 50,000 standard
cells.

This plan is the engine's specification. The ports, registers, stream formats
and slot encoding are in doc/interface.rst, which is part of it. The
reference design for the memory and pipeline split is the WindMill array
(*WindMill: A Parameterized and Pluggable CGRA Implemented by DIAG Design
Flow*, section IV-A, parts 3 and 4: the processing element's separate
configuration and data flows, and the ping-pong shared memory).

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Role
     - Clock
   * - ``qe_cfg_port``
     - Register port handshake, address decode, staged slots, ``LINK``
     - clk_cfg
   * - ``qe_cfg_sync``
     - Request and reset crossings between clk_cfg and clk_core
     - both
   * - ``qe_sequencer``
     - Core registers, schedule SRAM, step and strip counters, lag
       suppression, lane assignment, slot distribution, stalls
     - clk_core
   * - ``qe_ingress``
     - Stream sink, buffer writes, validity flops, the two lanes
     - clk_core
   * - ``qe_tile``
     - One ALU with its register file and operand selection
     - clk_core
   * - ``qe_alu_int``, ``qe_alu_logic``, ``qe_alu_mul``
     - The three ALU types
     - clk_core
   * - ``qe_regfile``
     - The macro pair, validity flops and write register
     - clk_core
   * - ``qe_xbar``
     - Destination multiplexers and conflict detection
     - clk_core
   * - ``qe_egress``
     - Result and bitmap writes, egress buffers, stream source
     - clk_core
   * - ``qe_sram_*``, ``qe_clock_gate``, ``qe_sync``
     - Wrappers for macros, clock gates and two-flop synchronisers
     -

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Schedule
     - fakeram7_64x256
     - 1
     - 33.25 x 46.80
     - 1,556
   * - Ingress buffers
     - fakeram_256x128
     - 2
     - 16.72 x 84.00
     - 2,809
   * - Egress buffers
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - 1,404
   * - ALU register files
     - fakeregfile_64x64
     - 16
     - 8.36 x 28.00
     - 3,745

The 21 macros cover 9,515 um2. The kit ships only typical Liberty for all four,
so every timing figure that passes through a macro is an estimate, and the
macros carry a 10% derate. The register file's write mask is tied high,
because every write is a whole entry.

The size parameter is ``INT_ALUS`` (default 5, accepted 3 to 6). The step word
holds ``N = INT_ALUS + 3`` slots of 32 bits. At ``INT_ALUS = 6`` the ninth slot
does not fit the 256-bit schedule macro, so the sequencer instantiates one
schedule macro for every eight slots.

Size
~~~~

The first synthesis of the full design at ``INT_ALUS = 5`` gave 65,729
standard cells (13,075 flops, 308 clock gates, 8,859 um2 before the scan flop
swap), above the planned 50,000. The integer ALU count is kept at 5 because
it is the smallest that meets the throughput requirement. The benchmark has
ten integer nodes, and at ``L = 2`` (128 cycles a batch) five integer ALUs
issue exactly ten. Four would need ``L = 3`` (192 cycles) and three
``L = 4`` (256 cycles), both over the 160 required. An integer tile is about
4,000 cells, so ``INT_ALUS = 4`` would save about 5,000 cells and miss the
target.

Execution model
---------------

A step lasts eight cycles. In one step each ALU applies its slot to the eight
row pairs of one strip, one row pair a cycle. The schedule is the loop body
for one strip, ``L`` steps long, and it runs once per strip. We call one run of
the schedule a pass, and number passes ``g = 0, 1, 2, ...`` from the start of
a run. In pass ``g`` a slot of lag ``d`` works on strip ``g - d`` of the run.
Strips of a run are numbered across batches, so strip ``s`` is strip
``s mod 8`` of the run's batch ``s / 8``.

A slot is live in a pass when its strip exists: ``g - d >= 0`` and the strip
belongs to a batch of the run. Otherwise it is suppressed and writes nothing.
Suppression covers the prologue (the first ``d`` passes of a run) and the
epilogue (the ``LAGS`` empty passes at the end of a run, see doc/interface.rst).
A run ends when the sequencer reaches a batch boundary with no batch
arriving, and the next batch starts a new run at ``g = 0``.

A rotating register inverts the lowest bit of its number when the slot's
strip ``g - d`` is odd. The producer and the consumer of a value work on the
same strip, so they agree on the register.

The slot's time is ``T = d x L + step``. A result written at ``T_p`` can be read
from ``T_p + 1`` (seven cycles after issue, a step being eight) and, for a
plain register, up to ``T_p + L``, because the producer's next pass overwrites
it after that. A rotating pair holds two strips, which extends the limit to
``T_p + 2L``. These are schedule rules 1 and 2 of the interface.

Pipeline
--------

Counting from the cycle in which a row pair issues (cycle 1), every ALU type
takes seven cycles to the register-file write:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register at its end
   * - 1
     - Issue: entry address from the slot and row-pair count
     - Macro read address (inside the macro)
   * - 2
     - Read: macro access (218 ps typical), validity flops read
     - Tile read register (A and B, 66 bits each)
   * - 3
     - Operand: register, lane or constant selected, null forced to zero;
       the multiplier forms its partial products
     - Operand register
   * - 4
     - Execute; the multiplier finishes its reduction and final add
     - Result register
   * - 5
     - Result and destination tag to the crossbar source register
     - Crossbar source register
   * - 6
     - Crossbar: one cycle from any ALU to the write register beside any
       register file, or to the egress write register
     - Write register
   * - 7
     - Register-file write
     - Macro write (inside the macro)

Every ALU type puts its result on the crossbar in the same cycle after issue,
so a stream occupies its destination for exactly the eight cycles of its step,
shifted by five cycles, and streams of consecutive steps never overlap.

The configuration flow runs one step ahead of the data flow. The sequencer
reads the next step's word from the schedule SRAM while the current step
executes, decodes it (liveness, lanes, constants, destination tags) into
registers, and hands each tile its slot in the cycle before the step's first
issue. The schedule SRAM is thus read once every eight cycles, and a step
change costs no cycle.

Sequencer to tile
~~~~~~~~~~~~~~~~~

The sequencer drives every tile from registers, one bundle a tile:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``step_start``
     - 1
     - High for one cycle, the cycle before the step's first issue cycle.
       The tile loads the bundle into its slot register at that edge and
       issues row pairs 0 to 7 in the next eight cycles
   * - ``slot_word``
     - 32
     - The slot as encoded
   * - ``slot_live``
     - 1
     - The slot issues; 0 for a suppressed slot, an unsupported operation or
       an invalid destination
   * - ``slot_odd``
     - 1
     - The slot's strip is odd (rotation)
   * - ``slot_const``
     - 32
     - ``CONST[k]`` when source B names a constant
   * - ``slot_lane_a``, ``slot_lane_b``
     - 2 each
     - For a column source: bit 1 = a lane carries it, bit 0 = lane number.
       0 means the operand is null
   * - ``slot_strip``
     - 3
     - Strip within its batch, for output writes
   * - ``slot_side``
     - 1
     - Egress buffer of the slot's batch, for output writes

Step ``t`` of a pass issues in the eight cycles after its ``step_start``. The
next ``step_start`` comes exactly eight cycles after the previous one while
the sequencer runs, and stops at a stall. A tile issues nothing unless a
``step_start`` has loaded a live slot.

Ingress lanes to tile
~~~~~~~~~~~~~~~~~~~~~

The ingress unit drives ``lane_word[0]`` and ``lane_word[1]`` (66 bits each,
``{valid1, value1, valid0, value0}``, values already zero when null) from
registers to every tile. For row pair ``r`` of a step, the lane words hold that
row pair during the row pair's operand cycle (cycle 3), which is ``r + 3``
cycles after the step's ``step_start``. The sequencer gives the ingress unit
the step's two lane columns, strip and buffer at least four cycles ahead of
that.

Tile to crossbar to destination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile's crossbar source register holds ``src_valid``, the 66-bit word and
a destination tag: kind (register file or output), target ALU, entry
(register after rotation x 8 + row pair), output column or bitmap, strip,
egress buffer and row pair. The crossbar picks, for each of its N + 1
destinations, the lowest-numbered valid source that names it, and flags a
conflict when more than one does. The destination's write register takes the
chosen word at the end of cycle 6.

A 66-bit word is ``{valid1, value1, valid0, value0}``: ``value0`` (bits 31:0)
is row ``2k`` and ``value1`` (bits 64:33) is row ``2k + 1``. The register file
macro stores the two values (64 bits) and the validity bits sit in flops
beside the pair, two for each of its 64 entries.

Ingress buffering
-----------------

Each ingress buffer (one fakeram_256x128) holds one batch: entry
``32 x column + 4 x strip + q`` holds rows ``16 x strip + 4q`` to
``16 x strip + 4q + 3``, 32 bits each. The validity bits (1,024 a buffer) sit
in flops, and the writer clears a buffer's validity bits when it takes the
first beat of a batch into it, so columns that the batch lacks read as null.

The macro is single-port, so one buffer is never written and read in the same
cycle. A 256-bit beat is two 128-bit writes, so the writer takes a beat every
second cycle, and four columns load in 128 cycles. A batch becomes ready for
evaluation only when its ``in_tlast`` beat has been written and checked, and
meanwhile the writer fills the other buffer. A buffer is released to the
writer after the last lane read of strip 7 of its batch.

Each lane delivers one column of the current strip, one row pair a cycle, from
four 128-bit reads a step. The two lanes alternate reads of the evaluated
buffer, eight reads in eight cycles.

Egress buffering
----------------

Each egress buffer (one fakeram_256x64) holds one batch's result columns:
entry ``64 x column + 8 x strip + row pair``, 192 of its 256 entries. The
selection bitmap and the three validity bitmaps (512 bits a buffer) sit in
flops beside it, because the output destination takes a result word every
cycle at full load and leaves no free cycle to write them into the macro. The
egress unit reads a buffer 64 bits a cycle, four reads a result beat, and sends
the trailer from the flops. A buffer is cleared (bitmaps to zero) and released
when its packet's last beat is taken.

The sequencer waits at a batch boundary until the egress buffer that the new
batch will use is free. Batch ``b`` writes its output in passes ``8b`` to
``8b + 7 + LAGS``, and batch ``b - 2`` (the buffer's previous user) has finished
writing by pass ``8b - 2``, so only the drain can hold the sequencer.

Cycle count
-----------

The steady-state cycles per batch is the largest of three bounds, plus a
hand-over of at most 24 cycles at batch boundaries:

* compute: ``64 x L`` (eight strips of ``L`` eight-cycle steps);
* ingress: ``32 x NCOLS`` (16 beats a column, one beat every second cycle);
* egress: ``64 x NOUT + T + 8 x L x LAGS``, with ``T`` trailer beats (1 for
  ``NOUT`` below 2, else 2). The egress idles ``8 x L x LAGS`` cycles a
  batch because a packet can start only once the last ``LAGS`` passes of
  its batch are done, and these run inside the next batch, which starts
  only once the egress buffer of the batch before has drained.

The reference model computes this bound without the lag term of the egress
bound. The benchmark's measured figure, ``FIGURE batch_cycles N`` from the
testbench's workload run, is the mean cycles per batch in steady state.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - clk_cfg
     - Notes
   * - func
     - 909 ps
     - 4.0 ns, asynchronous
     - closed at SS, 0.63 V, 100 C
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Each reset is synchronised in its own domain by a two-flop synchroniser whose
output resets the domain's logic synchronously, since ASAP7's scan flops have
no asynchronous reset. The crossings follow doc/interface.rst: a domain's
reset takes the crossing down at both ends, and it comes up only when each
side has seen, through a synchroniser, that the other side is both cleared and
released. Register accesses cross by a four-phase request and acknowledge with
the request fields held stable, so the fields cross as qualified data.

Timing budgets
--------------

The core clock is closed at SS (0.63 V, 100 C) with 30 ps of setup
uncertainty, 5% derates on cells and nets, and 10% on the macros, whose views
are typical only. A register-to-register path therefore has about 879 ps,
less 5% of its own delay. The main budgets:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
   * - Register-file read to the tile's read register
     - 218 ps macro clock-to-output, 240 ps derated, leaving about 600 ps
       for the route inside the tile and setup
   * - Crossbar, source register to write register
     - Clock-to-output, up to about 250 um of buffered wire, an N:1
       priority multiplexer and setup, about 350 ps at synthesis
   * - Multiply
     - Partial products and four carry-save levels in the operand cycle,
       four more levels and the final add in the execute cycle
   * - Ingress inputs
     - 365 ps outside, so 514 ps from the pin to the first register
   * - ``out_tready``
     - 455 ps outside, so 424 ps to the enables of the egress output
       registers
   * - Egress outputs and ``in_tready``
     - 455 ps and 365 ps outside, so 424 ps and 514 ps from the last
       register to the pin
   * - Register port
     - 45% of 4 ns outside each way, 1.8 ns, so 2.17 ns inside

Port budgets count from the mean clock arrival at the registers, so the
registers on port paths are balanced near it.

Clock tree
----------

The clk_core tree starts at the south-west corner pin and reaches every flop
and all 37 macro clock pins (``rclk`` and ``wclk`` of each register file, tied
to one net a macro, and ``clk`` of the other five). The macros are on the
register tree, not a separate macro tree, so one skew figure covers them.
The limits are 350 ps of insertion delay from the corner pin and 80 ps of
skew, macro pins included. Clock wires run on M5 and above with LVT buffers.
Clock gates (ICG, test enable on ``scan_en``) stand at the head of each tile,
the ingress validity groups, the egress unit and the schedule staging.

The macros' hold time is 50 ps at every corner, because their Liberty is
typical only, while a launching flop's clock-to-output falls to about 28 ps
at FF. Hold at the roughly 1,400 macro inputs is met with delay cells, about
two an input at FF, within the limit of 10% of standard-cell area for hold
buffers.

Floorplan and power
-------------------

The floorplan follows the data flow from the south-west to the east, and
doc/floorplan.rst gives its positions and derivations. The outline is a 2:1
rectangle sized from the synthesised cell area (9,812 um2 after the scan flop
swap) and the 9,515 um2 of macros at 52% utilisation: 37,167 um2, a core of
274.32 x 136.08 um and a die of 276.48 x 138.24 um. Signals route on M2 to
M7, and M8 and M9 carry power.

Static IR drop is at most 3% on each rail at the workload's power, with the
macros' full-load figures added (1.5 mW for each 64x64 register file, 4 mW for
each 256x128 buffer and the 64x256 schedule SRAM, 3 mW for each 256x64 buffer,
42 mW in all). The block is fed as the chip feeds it, from points on its M9
straps under 16 um bump pads on a 50 um pitch for each rail.

RTL freeze and outline
----------------------

The RTL is frozen at the sources of commit 9a1431c, which no later commit
has changed. The runs through global route and detailed routing called for
no RTL change: placement met setup at SS with ideal clocks (+14.8 ps, run
001), and the one path that failed after global route, the reset bound to
``out_tvalid``, was a constraint's form and was fixed in the functional SDC.

The outline is fixed at the frozen figure. It comes from the synthesis of
run 001 (commit 370ba19, the same RTL and synthesis settings):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis, scan flops swapped in
     - 9,812 um2
   * - Macros (21)
     - 9,515 um2
   * - Core area at 52% utilisation, (9,812 + 9,515) / 0.52
     - 37,167 um2
   * - Core, 2:1 less the margin, rows in whole pairs
     - 274.32 x 136.08 um, 37,329 um2
   * - Die, core plus 1.08 um on every side
     - 276.48 x 138.24 um, 38,220 um2

A later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded with it.
