Gorham-QE benchmark
===================

The throughput requirement is stated for a 16-node expression tree over four
input columns: a 128-row batch must be evaluated in 160 cycles. This document
gives the tree we use for it, how it is mapped onto the eight ALUs at
``L = 2``, why the mapping keeps every schedule rule (*Gorham-QE interface*,
Schedule rules), and the cycle bound that follows. The schedule is defined in ``model/benchmark.py``,
which also prints the mapping table below, and the ``workload`` case runs it
over 40 back-to-back batches.

Expression
----------

The query is a per-record billing filter over a usage table. Each row holds a
timestamp, a byte count, a request count that may be null, and a word of
flags:

.. code-block:: sql

   SELECT LEAST(GREATEST(bytes - 4096, 0) * 3
                + COALESCE(requests, 0) * 250, 400000) AS charge
   FROM usage
   WHERE ts >= 1700000000 AND ts < 1700086400
     AND bytes > 0 AND bytes < 100000
     AND (flags & 4) <> 0

The projected value ``charge`` leaves as result column 0, and the filter
predicate leaves as the selection bitmap.

.. list-table:: Input columns
   :header-rows: 1

   * - Column
     - Name
     - Step that names it
   * - 0
     - ``ts``
     - 0
   * - 1
     - ``bytes``
     - 1
   * - 2
     - ``requests``
     - 0
   * - 3
     - ``flags``
     - 1

.. list-table:: Constants
   :header-rows: 1

   * - ``CONST``
     - Value
     - Use
   * - 0
     - 0x6553_F100
     - Start of the day, 1,700,000,000
   * - 1
     - 0x6555_4280
     - End of the day, start + 86,400
   * - 2
     - 0x0000_0000
     - Zero, for ``bytes > 0``, ``GREATEST`` and ``COALESCE``
   * - 3
     - 0x0001_86A0
     - Byte limit, 100,000
   * - 4
     - 0x0000_0004
     - Billable flag
   * - 5
     - 0x0000_1000
     - Free bytes, 4,096
   * - 6
     - 0x0000_0003
     - Rate per byte
   * - 7
     - 0x0000_00FA
     - Rate per request, 250
   * - 8
     - 0x0006_1A80
     - Charge cap, 400,000

``CONFIG`` is 0x0001_0314: four columns, one result column, ``LAGS = 3`` and
``L = 2``.

Nodes
-----

The tree has ten integer, four logic and two multiply nodes. The conjunction of
the five predicates takes four AND nodes. Two of them are ``LAND`` on the logic
ALUs, and two are ``MINU`` of two 0/1 compare results on integer ALUs. The
split is forced by the write ports. The logic register files take four result
streams per strip between them, and two binary ``LAND`` nodes already use all
four. ``MINU`` gives the same selection bit as ``LAND``, because a row is
selected only when its value is valid and non-zero, so null and 0 in any term
both drop the row.

.. list-table::
   :header-rows: 1

   * - Node
     - Operation
     - Inputs
     - ALU type
   * - p1
     - ``GE``
     - ``ts``, ``CONST[0]``
     - integer
   * - p2
     - ``LT``
     - ``ts``, ``CONST[1]``
     - integer
   * - p3
     - ``GT``
     - ``bytes``, ``CONST[2]``
     - integer
   * - p4
     - ``LT``
     - ``bytes``, ``CONST[3]``
     - integer
   * - w1
     - ``MINU``
     - p1, p3
     - integer
   * - w2
     - ``MINU``
     - p2, p4
     - integer
   * - f
     - ``AND``
     - ``flags``, ``CONST[4]``
     - logic
   * - a1
     - ``LAND``
     - w1, f
     - logic
   * - select
     - ``LAND``
     - a1, w2
     - logic
   * - b1
     - ``SUB``
     - ``bytes``, ``CONST[5]``
     - integer
   * - bb
     - ``MAX``
     - b1, ``CONST[2]``
     - integer
   * - m1
     - ``MUL``
     - bb, ``CONST[6]``
     - multiply
   * - rq
     - ``COALESCE``
     - ``requests``, ``CONST[2]``
     - logic
   * - m2
     - ``MUL``
     - rq, ``CONST[7]``
     - multiply
   * - sum
     - ``ADD``
     - m1, m2
     - integer
   * - charge
     - ``MIN``
     - sum, ``CONST[8]``
     - integer

Mapping
-------

Every ALU issues exactly two nodes, one in each step. The time of a slot is
``T = lag x L + step``. A register written as ``rN'`` is rotating. The
destination ``aluX.rN`` is register ``N`` of ALU ``X``'s register file.

.. list-table::
   :header-rows: 1

   * - ALU
     - Step
     - Lag
     - T
     - Node
     - Operation
     - A
     - B
     - Destination
     - Slot
   * - 0
     - 0
     - 0
     - 0
     - p1
     - ``GE``
     - c0
     - k0
     - alu2.r0
     - 0x6884_0900
   * - 0
     - 1
     - 1
     - 3
     - bb
     - ``MAX``
     - r0
     - k2
     - alu7.r1
     - 0x2904_4B88
   * - 1
     - 0
     - 0
     - 0
     - p2
     - ``LT``
     - c0
     - k1
     - alu3.r0
     - 0x5084_2980
   * - 1
     - 1
     - 3
     - 7
     - charge
     - ``MIN``
     - r0
     - k8
     - result column 0
     - 0x2305_1000
   * - 2
     - 0
     - 1
     - 2
     - w1
     - ``MINU``
     - r0
     - r1
     - alu5.r0
     - 0x3100_2A80
   * - 2
     - 1
     - 0
     - 1
     - p3
     - ``GT``
     - c1
     - k2
     - alu2.r1
     - 0x608C_4908
   * - 3
     - 0
     - 1
     - 2
     - w2
     - ``MINU``
     - r0
     - r1
     - alu6.r0
     - 0x3100_2B00
   * - 3
     - 1
     - 0
     - 1
     - p4
     - ``LT``
     - c1
     - k3
     - alu3.r1
     - 0x508C_6988
   * - 4
     - 0
     - 3
     - 6
     - sum
     - ``ADD``
     - r0
     - r2'
     - alu1.r0
     - 0x1301_4880
   * - 4
     - 1
     - 0
     - 1
     - b1
     - ``SUB``
     - c1
     - k5
     - alu0.r0
     - 0x188C_A800
   * - 5
     - 0
     - 0
     - 0
     - rq
     - ``COALESCE``
     - c2
     - k2
     - alu7.r0
     - 0xD094_4B80
   * - 5
     - 1
     - 1
     - 3
     - a1
     - ``LAND``
     - r0
     - r1
     - alu6.r1
     - 0xB100_2B08
   * - 6
     - 0
     - 2
     - 4
     - select
     - ``LAND``
     - r1
     - r0
     - selection bitmap
     - 0xB208_1800
   * - 6
     - 1
     - 0
     - 1
     - f
     - ``AND``
     - c3
     - k4
     - alu5.r1
     - 0x809C_8A88
   * - 7
     - 0
     - 1
     - 2
     - m2
     - ``MUL``
     - r0
     - k7
     - alu4.r2'
     - 0xE104_EA50
   * - 7
     - 1
     - 2
     - 5
     - m1
     - ``MUL``
     - r1
     - k6
     - alu4.r0
     - 0xE20C_CA00

The host stages the step 0 slots in ``SLOT[0]`` to ``SLOT[7]`` and commits them
with ``SCHED_COMMIT`` = 0, then does the same for step 1.

Schedule rules
--------------

Rules 1 and 2 are about the distance from each write to each read. Every read
comes one or two steps after its write, within ``L = 2``, except the read of
m2 by sum. That value is read four steps after it is written, so m2 writes the
rotating pair r2 and r3 of ALU 4, which extends the limit to ``2L = 4``. Each
register file holds at most two values, each in its own register, so no write
of another strip can land between a write and its read.

.. list-table::
   :header-rows: 1

   * - Reader
     - T
     - Register
     - Writer
     - T
     - Distance
     - Limit
   * - w1
     - 2
     - r0, r1
     - p1, p3
     - 0, 1
     - 2, 1
     - 2
   * - w2
     - 2
     - r0, r1
     - p2, p4
     - 0, 1
     - 2, 1
     - 2
   * - m2
     - 2
     - r0
     - rq
     - 0
     - 2
     - 2
   * - bb
     - 3
     - r0
     - b1
     - 1
     - 2
     - 2
   * - a1
     - 3
     - r0, r1
     - w1, f
     - 2, 1
     - 1, 2
     - 2
   * - select
     - 4
     - r1, r0
     - a1, w2
     - 3, 2
     - 1, 2
     - 2
   * - m1
     - 5
     - r1
     - bb
     - 3
     - 2
     - 2
   * - sum
     - 6
     - r0, r2'
     - m1, m2
     - 5, 2
     - 1, 4
     - 2, 4
   * - charge
     - 7
     - r0
     - sum
     - 6
     - 1
     - 2

Rule 3 holds because only lag-0 slots name columns, and each step names two of
them. Step 0 names ``ts`` (p1, p2) and ``requests`` (rq), and step 1 names
``bytes`` (p3, p4, b1) and ``flags`` (f).

Rule 4 holds because every crossbar destination takes at most one stream in
each step. The result column and the selection bitmap are written in different
steps, since they share the output destination of the crossbar.

.. list-table:: Streams per destination
   :header-rows: 1

   * - Destination
     - Step 0
     - Step 1
   * - ALU 0 file
     -
     - b1 from ALU 4
   * - ALU 1 file
     - sum from ALU 4
     -
   * - ALU 2 file
     - p1 from ALU 0
     - p3 from ALU 2
   * - ALU 3 file
     - p2 from ALU 1
     - p4 from ALU 3
   * - ALU 4 file
     - m2 from ALU 7
     - m1 from ALU 7
   * - ALU 5 file
     - w1 from ALU 2
     - f from ALU 6
   * - ALU 6 file
     - w2 from ALU 3
     - a1 from ALU 5
   * - ALU 7 file
     - rq from ALU 5
     - bb from ALU 0
   * - Output
     - select from ALU 6
     - charge from ALU 1

Rule 5 holds because the highest lag is 3, which is ``CONFIG.LAGS``.

Several files take streams from different ALU types in consecutive steps.
ALU 5's file takes an integer result in step 0 and a logic result in step 1,
and ALU 7's file takes a logic result and then an integer result. This is the
pattern that collided at a write port when products reached the crossbar a
cycle later than other results. Every ALU type now puts its result on the
crossbar at the same cycle after issue, so consecutive streams never overlap,
and the workload case checks that ``STATUS.XBAR_CONFLICT`` stays clear.

Cycle bound
-----------

The steady-state cycles per batch are the largest of three bounds, plus the
hand-over (*Gorham-QE plan*, Cycle count):

.. list-table::
   :header-rows: 1

   * - Bound
     - Formula
     - Cycles
   * - Compute
     - ``64 x L``
     - 128
   * - Ingress
     - ``32 x NCOLS``
     - 128
   * - Egress
     - ``64 x NOUT + T + 8 x L x LAGS`` with one trailer beat
     - 113

The benchmark therefore needs 128 cycles a batch against the 160 required,
and the 32 spare cycles cover the hand-over between batches. Compute and
ingress bind equally. Every ALU is busy in every cycle of steady state, so a
larger tree at this size needs a longer schedule. The three lagged passes
cost an epilogue of 48 cycles, paid once at the end of each run, when the
input stops. The measured figure is ``FIGURE batch_cycles`` from the workload
run of the testbench.
