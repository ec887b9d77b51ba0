Gorham-QE interface
===================

Gorham-QE evaluates a compiled filter or projection expression over column
batches. Batches enter on a 256-bit AXI4-Stream sink, results and a per-row
selection bitmap leave on a 256-bit AXI4-Stream source, and a four-phase
register port loads the schedule and reads status. This document gives what
is seen at the ports and registers, fully enough to build a testbench from.
The execution model, pipeline and derivations are in the plan (doc/plan.rst).

Ports
-----

All ports are active high unless the name ends in ``_n``. ``N`` is the number
of ALUs, ``INT_ALUS + 3`` (8 at the default ``INT_ALUS = 5``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, asserted low, asynchronous
   * - ``in_tdata``
     - in
     - 256
     - clk_core
     - Ingress beat, eight 32-bit lanes, lane ``i`` in bits ``32i+31:32i``
   * - ``in_tuser``
     - in
     - 8
     - clk_core
     - Validity of each lane (1 = value, 0 = null)
   * - ``in_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a batch
   * - ``in_tvalid``
     - in
     - 1
     - clk_core
     - Beat valid
   * - ``in_tready``
     - out
     - 1
     - clk_core
     - Engine accepts the beat
   * - ``out_tdata``
     - out
     - 256
     - clk_core
     - Egress beat
   * - ``out_tlast``
     - out
     - 1
     - clk_core
     - Last beat of a batch's output
   * - ``out_tvalid``
     - out
     - 1
     - clk_core
     - Beat valid
   * - ``out_tready``
     - in
     - 1
     - clk_core
     - Receiver accepts the beat
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register port reset, asserted low, asynchronous
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - Access request
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 1 = write, 0 = read
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - Access complete
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every input and output of the two streams and of the register port has its
register next to its pin, with two exceptions that the stream protocol forces.
``out_tready`` must advance the egress beat in the cycle it arrives, so it
drives the enables of the egress output registers directly. ``in_tvalid`` only
qualifies a registered beat and drives no enable. Both are timed with an
outside budget (see the plan's timing budgets).

Data format
-----------

A value is 32 bits, taken as a two's-complement integer by the arithmetic and
compare operations. Every value carries a validity bit, and a null value is
always carried as zero: an ingress lane whose ``in_tuser`` bit is 0 is read as
0 whatever ``in_tdata`` holds, an operation whose result is null delivers 0,
and an egress row that is null leaves as 0.

A batch has 128 rows (row 0 to 127) and ``NCOLS`` input columns (1 to 8, set
in ``CONFIG``). A row pair is rows ``2k`` and ``2k+1``, and a strip is the 16
rows ``16s`` to ``16s+15``, so a batch holds strips 0 to 7.

Ingress stream
--------------

A batch arrives column by column, 16 beats a column, so it has exactly
``16 x NCOLS`` beats. Beat ``b`` carries column ``b / 16``, rows
``8 x (b mod 16)`` to ``8 x (b mod 16) + 7``, with row ``8 x (b mod 16) + i`` in
lane ``i``. ``in_tlast`` marks the batch's last beat. ``NCOLS`` is sampled at
the first beat of each batch.

The engine accepts at most one beat every second cycle: after a beat is taken,
``in_tready`` is low for at least one cycle. It is also low while both ingress
buffers hold batches that have not finished evaluation, and while the core is
in reset. Otherwise ``in_tready`` is high, whether or not a beat is offered.
``in_tvalid`` may rise and fall at any time, and a beat offered with
``in_tready`` low is not taken. The transfer follows AXI4-Stream: a beat is
taken at a rising edge of ``clk_core`` where both ``in_tvalid`` and
``in_tready`` are high.

A batch is accepted when its ``in_tlast`` falls on beat ``16 x NCOLS``. It is
malformed when ``in_tlast`` comes on any other beat. Beats beyond
``16 x NCOLS`` are taken and dropped. A malformed batch is discarded whole at
its ``in_tlast`` beat, its buffer is freed for the next batch, and
``STATUS.BATCH_ERR`` is set within three ``clk_core`` cycles of that beat.
Nothing of it is evaluated and nothing of it leaves on the egress stream.

Egress stream
-------------

Every accepted batch produces one output packet, in the order in which the
batches arrived. The packet holds ``NOUT`` result columns (0 to 3, set in
``CONFIG``), then a trailer. A packet keeps the ``NOUT`` with which its batch
was evaluated, even when ``CONFIG`` is written while the packet waits on the
stream.

Result column ``c`` (``c < NOUT``) takes 16 beats. Beat ``j`` of the column
carries rows ``8j`` to ``8j+7``, row ``8j+i`` in lane ``i`` (bits
``32i+31:32i``). A null row, and a row that no slot wrote, leaves as 0.

The trailer holds 128-bit bitmaps, bit ``i`` for row ``i``, in this order: the
selection bitmap, then the validity bitmap of result column 0, 1 and 2 for
each column below ``NOUT``. Bitmap ``k`` sits in trailer beat ``k / 2``, bits
``128 x (k mod 2) + 127`` to ``128 x (k mod 2)``. The trailer has one beat for
``NOUT`` of 0 or 1 and two beats for ``NOUT`` of 2 or 3. Unused bits are 0.
``out_tlast`` is set on the trailer's last beat. A row's selection bit is 1
when a slot wrote a valid, non-zero value to the selection bitmap for it, and
its validity bit is 1 when a slot wrote a valid value to that result column
for it.

Packet lengths are therefore 1, 17, 34 and 50 beats for ``NOUT`` of 0 to 3.
Result beats leave at most one every fourth cycle, because the egress buffer
is read 64 bits a cycle, except that a beat read while ``out_tready`` held the
one before it follows that one at once. Trailer beats leave at most one a
cycle. ``out_tvalid`` and ``out_tdata`` follow AXI4-Stream: once
``out_tvalid`` is high, the beat is held until ``out_tready`` takes it.
``out_tvalid`` is low while the core is in reset.

Register port
-------------

The port is a four-phase handshake on ``clk_cfg``. The host raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is
high. The host then lowers ``cfg_req``, and the port lowers ``cfg_ack`` in
response. A new request starts only after ``cfg_ack`` is low. The port takes
a request at the second ``clk_cfg`` edge after ``cfg_req`` rises.
``cfg_ack`` rises 2 ``clk_cfg`` cycles after ``cfg_req`` for a ``cfg``
register below or an unmapped address, and 10 to 12 for a ``core`` register,
whose access crosses to ``clk_core`` and back. It falls 2 cycles after
``cfg_req`` falls.

Unmapped addresses read as 0, and writes to them and to read-only registers
are acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x00
     - ``ID``
     - cfg
     - RO
     - ``0x5145_0000 + 256 x INT_ALUS + N``
   * - 0x01
     - ``LINK``
     - cfg
     - RO, W1C
     - Core-side state seen from the port (below)
   * - 0x02
     - ``CTRL``
     - core
     - RW
     - bit 0 ``RUN``, other bits read as 0
   * - 0x03
     - ``CONFIG``
     - core
     - RW
     - Batch and schedule shape (below)
   * - 0x04
     - ``STATUS``
     - core
     - RO, W1C
     - Sticky error flags and live state (below)
   * - 0x05
     - ``BATCHES``
     - core
     - RO
     - Output packets completed since the core reset, modulo 2^32
   * - 0x06
     - ``SCHED_COMMIT``
     - core
     - WO
     - Writes the staged slots to the schedule step in bits 5:0, and bits
       31:6 are ignored. Reads as 0
   * - 0x10 to 0x1F
     - ``CONST[k]``
     - core
     - RW
     - 32-bit constant ``k``, 0 at reset
   * - 0x20 to 0x20 + N - 1
     - ``SLOT[i]``
     - cfg
     - RW
     - Staged slot of ALU ``i``, 0 at reset

``LINK`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``CORE_DOWN``
     - 1 while the core is in reset or the crossing to it is not yet up again
   * - 1
     - ``ABORTED``
     - Sticky. An access to a core register was cut by a core reset
       (write 1 to clear)

``CONFIG`` fields. The reset value is 0x0001_0014 (4 columns, 1 result
column, L = 2, no lag), and bits outside the fields read as 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 3:0
     - ``NCOLS``
     - Input columns per batch, 1 to 8 (0 and values above 8 act as 8 and
       read back as written)
   * - 5:4
     - ``NOUT``
     - Result columns per batch, 0 to 3
   * - 10:8
     - ``LAGS``
     - Highest lag in the schedule, 0 to 7; sets the epilogue length
   * - 21:16
     - ``STEPS``
     - Schedule length L minus 1 (L = 1 to 64)

``STATUS`` fields. Bits 3:0 are sticky and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``XBAR_CONFLICT``
     - Two results met at one destination in one cycle
   * - 1
     - ``SCHED_ERR``
     - A slot broke a schedule rule that the hardware detects
   * - 2
     - ``BATCH_ERR``
     - A malformed batch was discarded
   * - 3
     - ``WRITE_IGNORED``
     - A write to ``CONFIG``, ``CONST`` or the schedule came while busy
   * - 8
     - ``BUSY``
     - Live. 1 while the sequencer runs a batch or its epilogue, and while
       it waits at a batch boundary for a partly received batch or a
       draining egress buffer
   * - 9
     - ``OUT_PENDING``
     - Live. An egress packet is being written or sent

Loading a schedule
------------------

The host writes the slots of one step into ``SLOT[0]`` to ``SLOT[N-1]`` and
then writes the step number to ``SCHED_COMMIT``, which copies all N staged
slots into that step of the schedule. The staged slots keep their values, so
a following step only needs its changed slots written. The schedule is not
readable. ``CONFIG``, ``CONST`` and the schedule may be written only while the
engine is idle (``CTRL.RUN`` = 0 and ``STATUS.BUSY`` = 0). A write to any of
them while not idle is acknowledged, has no effect, and sets
``STATUS.WRITE_IGNORED``. ``CTRL`` can always be written.

Setting ``RUN`` starts evaluation of batches as they become complete.
Clearing it lets the batch under evaluation and its epilogue finish, then
stops before the next batch. Batches that arrive meanwhile are held in the
ingress buffers (two at most), and ``in_tready`` stays low beyond that.

Slot encoding
-------------

A step holds one 32-bit slot for each ALU. ALUs 0 to ``INT_ALUS - 1`` are
integer ALUs, the next two are logic ALUs, and the last (``N - 1``) is the
multiply ALU.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:27
     - ``OP``
     - Operation (table below)
   * - 26:24
     - ``LAG``
     - The slot works on strip ``s - LAG`` in the pass for strip ``s``
   * - 23:19
     - ``SRC_A``
     - Source A
   * - 18:13
     - ``SRC_B``
     - Source B
   * - 12:3
     - ``DST``
     - Destination
   * - 2:0
     -
     - Reserved, write 0

``SRC_A``: ``0rnnn`` names register ``nnn`` of the ALU's own register file,
rotating when ``r`` is 1. ``1xccc`` names input column ``ccc``.

``SRC_B``: ``00rnnn`` names a register as above, ``01xccc`` an input column,
``10kkkk`` constant ``CONST[kkkk]``, and ``11xxxx`` is reserved.

``DST``: ``00xxxxxxxx`` is no destination, ``01aaaarnnn`` register ``nnn`` of
ALU ``aaaa``'s register file (rotating when ``r`` is 1), ``10xxxxxxcc`` result
column ``cc`` of the output, and ``11xxxxxxxx`` the selection bitmap.

A rotating register has the lowest bit of its number inverted when the slot
works on an odd strip, so registers 0 and 1 (or 2 and 3, and so on) hold two
strips at once. A register-file entry is ``8 x register + row pair in strip``.

Operations. A is the value of source A and B that of source B. Unless the
table says otherwise, the result is valid when every operand it reads is
valid, and null otherwise. Compares give 1 or 0.

.. list-table::
   :header-rows: 1

   * - OP
     - Name
     - ALU types
     - Result
   * - 0x00
     - ``NOP``
     - all
     - Nothing is written
   * - 0x01
     - ``LOAD``
     - all
     - A, with A's validity
   * - 0x02
     - ``ADD``
     - integer
     - A + B, modulo 2^32
   * - 0x03
     - ``SUB``
     - integer
     - A - B, modulo 2^32
   * - 0x04
     - ``MIN``
     - integer
     - Smaller of A and B, signed
   * - 0x05
     - ``MAX``
     - integer
     - Larger of A and B, signed
   * - 0x06
     - ``MINU``
     - integer
     - Smaller of A and B, unsigned
   * - 0x07
     - ``MAXU``
     - integer
     - Larger of A and B, unsigned
   * - 0x08
     - ``EQ``
     - integer
     - A = B
   * - 0x09
     - ``NE``
     - integer
     - A /= B
   * - 0x0A
     - ``LT``
     - integer
     - A < B, signed
   * - 0x0B
     - ``LE``
     - integer
     - A <= B, signed
   * - 0x0C
     - ``GT``
     - integer
     - A > B, signed
   * - 0x0D
     - ``GE``
     - integer
     - A >= B, signed
   * - 0x0E
     - ``LTU``
     - integer
     - A < B, unsigned
   * - 0x0F
     - ``GEU``
     - integer
     - A >= B, unsigned
   * - 0x10
     - ``AND``
     - logic
     - A and B, bitwise
   * - 0x11
     - ``OR``
     - logic
     - A or B, bitwise
   * - 0x12
     - ``XOR``
     - logic
     - A xor B, bitwise
   * - 0x13
     - ``ANDN``
     - logic
     - A and not B, bitwise
   * - 0x14
     - ``NOT``
     - logic
     - Not A, bitwise (reads A only)
   * - 0x15
     - ``CASE``
     - logic
     - A when B is valid and non-zero, else null
   * - 0x16
     - ``LAND``
     - logic
     - Three-valued AND of A /= 0 and B /= 0: 0 when either is a valid
       zero, 1 when both are valid and non-zero, else null
   * - 0x17
     - ``LOR``
     - logic
     - Three-valued OR: 1 when either is valid and non-zero, 0 when both
       are valid zeros, else null
   * - 0x18
     - ``ISNULL``
     - logic
     - 1 when A is null, else 0; always valid
   * - 0x19
     - ``NOTNULL``
     - logic
     - 1 when A is valid, else 0; always valid
   * - 0x1A
     - ``COALESCE``
     - logic
     - A when A is valid, else B with B's validity
   * - 0x1C
     - ``MUL``
     - multiply
     - Low 32 bits of A x B

Any other code, or a code that the slot's ALU type lacks, acts as ``NOP`` and
sets ``STATUS.SCHED_ERR``.

Schedule rules
--------------

The hardware has no interlocks. Count a slot's time in steps as
``LAG x L + step``. The host's compiler must keep these rules, and the
reference model rejects a schedule that breaks one:

1. A slot reads a register at least one step after the slot that writes it.
2. A plain register is read at most L steps after it is written, and a
   rotating one at most 2L steps.
3. Only a slot of lag 0 may name an input column, and the live slots of one
   step name at most two distinct columns.
4. One destination receives at most one result stream in one step. Each
   register file is a destination, and so is the output, which takes the
   result columns and the selection bitmap alike.
5. No slot has a lag above ``CONFIG.LAGS``.

Rules 1 and 2 concern timing that the hardware cannot see, and a schedule
that breaks them gives undefined values in the affected rows. The hardware
enforces rules 3, 4 and 5 as the conflicts table below gives.

Conflicts and outcomes
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two results reach one register file or the output in one cycle
     - The result of the lower-numbered ALU is written, the other is dropped,
       and ``STATUS.XBAR_CONFLICT`` is set
   * - A register is read in the cycle of its write edge
     - The read returns the old value
   * - A slot names an input column at a lag other than 0
     - That operand is null, and ``STATUS.SCHED_ERR`` is set
   * - The live slots of one step name more than two distinct columns
     - Columns are given lanes in order of ALU number, source A before B.
       Operands naming a third or later column are null, and
       ``STATUS.SCHED_ERR`` is set
   * - A column is named by a source field that the operation does not read
     - It still counts as named and takes a lane, when the slot is live. A
       slot is live when its strip exists, its operation is one that its ALU
       type has and is not ``NOP``, and its destination is valid. A slot with
       no destination is live. A column named at a lag other than 0 takes no
       lane. Only the ``LAG`` of a ``NOP`` slot is checked (rule 5), and its
       other fields are ignored
   * - Two slots write one row of one result column or of the bitmap in
       different steps
     - The later write wins
   * - A slot names a column at or above the ``NCOLS`` sampled for its batch
     - The operand is null (those buffer rows hold no value). The columns
       that the batch carried keep their values when ``NCOLS`` changes
       under it
   * - A slot's lag is above ``CONFIG.LAGS``
     - The slot is suppressed, and ``STATUS.SCHED_ERR`` is set
   * - A destination names an ALU at or above N, or result column 3
     - Nothing is written, and ``STATUS.SCHED_ERR`` is set
   * - A slot writes result column ``NOUT`` or above
     - Nothing leaves for it (it is not part of the packet)
   * - ``CONFIG``, ``CONST`` or schedule write while busy
     - Ignored, ``STATUS.WRITE_IGNORED`` set
   * - ``in_tlast`` on the wrong beat
     - Batch discarded, ``STATUS.BATCH_ERR`` set
   * - ``out_tready`` low
     - The beat is held. Evaluation goes on until the next batch needs an
       egress buffer that is still draining, and then waits at that batch
       boundary
   * - No beat offered (``in_tvalid`` low)
     - See the epilogue below

Epilogue and gaps in the input
------------------------------

The sequencer runs strips back to back across batches, so slots of lag ``d``
work on a strip ``d`` passes behind the newest one. At a batch boundary it
checks the next ingress buffer:

* If that batch is complete, evaluation goes straight on.
* If the writer has taken at least one beat of it but not its ``in_tlast``,
  the sequencer waits at the boundary.
* If the writer has taken no beat of it, or ``RUN`` is 0, the sequencer runs
  ``CONFIG.LAGS`` empty passes, in which only slots whose strip belongs to an
  earlier batch issue. The last batch's output then completes and leaves, and
  the sequencer goes idle. The next batch starts afresh, with its prologue.

So a batch followed by a gap in the input always leaves in full. The
rotation of registers counts strips from the start of each such run.

Resets
------

Each reset is asynchronous at its pin and is released synchronously in its
own domain. All logic resets synchronously, so each clock must run for at
least four cycles of its own while its reset is asserted. The register-file,
buffer and schedule macros are not reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` asserted alone
     - All core state returns to its reset value: ``CTRL``, ``CONFIG``,
       ``CONST``, ``STATUS`` and ``BATCHES``, the sequencer, both ingress
       and both egress buffers (emptied), and the crossings' core ends.
       ``in_tready`` and ``out_tvalid`` go low at once and stay low
       until the reset is released. A packet being sent is cut off without
       ``out_tlast``. The schedule SRAM keeps its contents. ``LINK.CORE_DOWN``
       is 1 from the time the port sees the reset until the crossing is up
       again
   * - An access to a core register pending when the port sees the core
       reset
     - The core clears its end of the link at the third ``clk_core`` edge
       after the pin, and the port sees the reset at the second ``clk_cfg``
       edge after that, 1.45 to 2.7 ``clk_cfg`` cycles after the pin. An
       access taken at or before that edge, which includes one whose
       ``cfg_req`` rose up to 2 to 3 ``clk_core`` cycles (0.45 to 0.7
       ``clk_cfg`` cycles) after the pin, is not applied after the reset.
       Once the crossing is up again it is acknowledged once, a read returns
       0, and ``LINK.ABORTED`` is set. Whether it took effect before the
       reset is not known, so the host must reload the registers. An access
       whose answer the port has already taken from the core is instead
       acknowledged normally, with its data and without ``LINK.ABORTED``, as
       late as about five ``clk_cfg`` cycles after the pin
   * - An access to a core register taken while ``LINK.CORE_DOWN`` is 1
     - It waits, unacknowledged, and is carried out normally once the
       crossing is up. Every access is acknowledged once and applied at
       most once
   * - An access to a cfg register or an unmapped address while the core
       is in reset
     - Carried out normally, as while the core runs, without setting
       ``LINK.ABORTED``
   * - ``rst_cfg_n`` asserted alone
     - The port's state, the staged slots and ``LINK`` return to reset, and
       ``cfg_ack`` goes low. Core state and evaluation are not disturbed, and
       no transfer to the core is started or repeated. After the release, a
       ``cfg_req`` already high is ignored until it has been seen low once
   * - First cycle after a reset is released
     - A transfer may be offered from the first cycle: a beat on the
       ingress stream, or a request on the register port. ``in_tready``
       rises at the third ``clk_core`` edge after the release

A crossing between the two domains is taken down when either side enters
reset, and comes up only after both ends have been cleared and each side has
seen, through a synchroniser, that the other has been released. A reset of
any length, even one shorter than a ``clk_cfg`` cycle, therefore neither
starts nor repeats a transfer.

Scan
----

``scan_en`` = 1 selects shift: every scan flop takes the previous flop of its
chain, and every clock gate passes the clock. The chains run from
``scan_in[k]`` to ``scan_out[k]``, and their number and lengths are given in
the plan. In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.
