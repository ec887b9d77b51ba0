Gorham-QE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic. A second review of the plan added cases
S1 to S6, and a review of the plan for release 1.2 (the
re-implementation at 1.1's outline and pins) added F1 to F5. Every finding below held for the plan as it stood, and the
specification (doc/plan.rst, doc/interface.rst) carries each fix. The last
column names the test or run that covers the finding. Runs are those of the
testbench (doc/verification.rst) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Integer results reached the crossbar at issue + 5 and products at
       issue + 6. A product stream into register file X in step t and an
       integer stream into X in step t + 1 met at one cycle, and one word a
       strip was dropped.
     - high
     - Every ALU type delivers its result to the crossbar five cycles after
       issue. The multiplier uses the operand and execute cycles.
     - ``review`` (product then integer stream into one register file, all
       128 rows, ``XBAR_CONFLICT`` clear) and ``workload`` (flag clear)
   * - R2
     - Entries carry no strip index. At L = 2 a register read three steps
       after its write returned the next strip's value.
     - high
     - Schedule rule 2: a plain register is read within L steps, a rotating
       pair within 2L. The model rejects a schedule that breaks it.
     - Model test of the failing schedule, and ``review`` (rotating pair at
       distance 2L)
   * - R3
     - A step naming column a at lag 0, a at lag 1 and b at lag 0 passed the
       two-column rule but needed three lane streams, one from the other
       buffer at a batch boundary.
     - high
     - Schedule rule 3: columns only at lag 0, at most two distinct ones a
       step. The hardware nulls the extra operands and sets ``SCHED_ERR``.
     - Model test, and ``review`` (three columns in one step, and a lagged
       column read, with ``SCHED_ERR`` set)
   * - R4
     - After an odd number of crossings, a reset of one domain alone made the
       other side see a toggle change, which replayed staging registers or
       repeated the last command.
     - high
     - Level-based four-phase requests, the crossing taken down at both ends
       by either reset, control state and readback in clk_core, no
       acknowledge while the core is in reset.
     - ``core_reset`` and ``cfg_reset`` (each reset alone mid-traffic after an
       odd and an even number of crossings, an access in the first cycle
       after release)
   * - R5
     - Strip 0 of a column-major batch is complete only about 100 cycles into
       its 128-cycle load, so starting early needs a read from the
       single-port buffer that is still being written.
     - medium
     - A batch starts only when its buffer holds the whole batch.
     - An assertion in the ingress unit that no buffer is written and read
       in one cycle, active in every run, and ``workload`` at full input rate
   * - R6
     - Four result columns fill all 256 words of an egress buffer, leaving no
       room for the bitmap, and the validity bits of results were not
       stored.
     - medium
     - At most three result columns, and the selection and validity bitmaps
       kept in flops and sent in the packet's trailer.
     - ``review`` (three result columns with nulls in every column, every
       beat checked) and ``egress`` (egress-bound batches, measured against
       the cycle bound)
   * - R7
     - Nine 32-bit slots need 288 bits, which the 256-bit schedule word
       cannot hold at ``INT_ALUS = 6``.
     - medium
     - One schedule macro for every eight slots, sized from ``INT_ALUS``.
     - scripts/run_sizes.sh (elaboration and a short simulation at
       ``INT_ALUS`` of 3 and 6)
   * - R8
     - An early register-file clock tap of 30 to 40 ps at SS is only 16 to
       21 ps at FF, which gives no hold at the macros' 50 ps, and there are
       37 macro clock pins, not 21.
     - medium
     - Hold at the macro inputs met by delay cells, about two an input at FF.
       All 37 macro clock pins on the register tree, any tap under 20 ps.
     - FF hold at the macro pins after the clock tree, and the project's
       hold-buffer area and skew scripts. Since run 012 each macro clock pin
       has its own gate clone, and the per-group clock report
       (scripts/clock_report.tcl) lists every macro against the flops. In
       run 013 all 37 macro clock pins lay inside the flops' window (skew
       43.7 ps at SS, 28.7 ps at FF) and FF hold at the macro inputs was
       met (+1.3 ps at the least)
   * - R9
     - The feed points of the power grid were unstated, though they decide
       whether the 3% static drop is met.
     - medium
     - The block is fed from points on its M9 straps under 16 um bump pads at
       a 50 um pitch for each rail, given to sign-off as its power sources.
     - IR estimate on the placed database, and the sign-off IR check
   * - S1
     - With an output slot at lag 2, a single batch followed by a gap in the
       input never completed its last strips, so its packet never left.
     - high
     - At a batch boundary with no beat of the next batch taken, the
       sequencer runs ``LAGS`` empty passes (the epilogue) and goes idle.
     - ``stalls`` (one batch, then a gap, packet complete)
   * - S2
     - A slot had no room for a 32-bit constant, so a filter such as
       ``column < 100000`` could not be compiled.
     - high
     - A table of sixteen 32-bit constants in registers, selected by source
       B and sent to the tile with the slot.
     - ``review`` (the filter with a 32-bit constant)
   * - S3
     - ``out_tready`` (an input) and ``in_tready`` (an output) had no outside
       budget, so a slow ready path would pass sign-off and fail in the chip.
     - medium
     - ``out_tready`` is timed as an input at 455 ps and ``in_tready`` as an
       output at 365 ps. ``out_tready`` drives the egress enables directly.
     - The functional constraints, the two budgets in the locked limits, the
       sign-off timing checks, and ``make check-liberty``, which compares the
       Liberty views' port timing with every budget
   * - S4
     - A core reset shorter than the synchroniser delay left the request
       toggle set on the other side, so the core repeated the last transfer.
       A pulse under 4 ns could be missed by clk_cfg entirely.
     - high
     - Each side holds its end of the crossing down until the other side has
       confirmed, through a synchroniser, that it is cleared and released.
     - ``core_reset`` (an 8-cycle core reset after an odd number of
       crossings)
   * - S5
     - A register access in flight when the core was reset was never
       acknowledged, or was sent again after the reset.
     - medium
     - The port keeps the pending request through the reset and acknowledges
       it once when the crossing is up, without reissuing it, setting
       ``LINK.ABORTED``.
     - ``core_reset`` (a write cut by a core reset)
   * - S6
     - After a core reset in mid-batch, the rest of the batch was stored from
       column 0 and taken as a whole batch at its ``in_tlast``.
     - medium
     - Beats are counted. A batch whose ``in_tlast`` is not on beat
       16 x ``NCOLS`` is discarded and ``BATCH_ERR`` set.
     - ``core_reset`` (reset after beat 20 of 64) and ``review`` (early and
       late ``in_tlast``)
   * - F1
     - A post-route stage that failed whenever its 6 to 7 ps margin was
       missed would leave no final database, and the Makefile deletes a
       failed target's output, as it did to run 014's ECO database with one
       SRAM pin at +1.29 ps.
     - high
     - The post-route stage fails only on negative slack, a marker or an
       open net. Hold between 0 and its margin leaves the database, with a
       warning that names the endpoints, to the sign-off goal.
     - ``make post-route-margin`` (the stage's timing session on 1.0's final
       database with a 40 ps margin kept it with six warnings, run 018);
       on 1.2's layout (runs 020 and 021) the stage routed its repair in one round
       and judged it: +7.71 ps of hold at FF, over its 7 ps, so no
       warning was needed
   * - F2
     - Comparing global route with the final database measures the repair
       made after routing, not the wire estimate.
     - high
     - Global route is compared with the routed SPEF before any repair
       (5_route), with the kit's and the fitted wire values.
     - ``make wire-rc-compare`` on release 1.0's netlist (run 017)
   * - F3
     - No global-route hold margin covers the spread of single endpoints
       within the hold-buffer and setup budgets.
     - high
     - Global route repairs hold to 11 ps, the measured mean loss on the
       fitted wires (5.6 to 8.2 ps) plus 3 ps, and setup to 20 ps, and the
       post-route stage takes the last picoseconds.
     - The losses of run 017; on 1.2's layout (runs 019 and 020) hold at
       FF went from +8.04 ps at global route to +1.92 ps routed, and setup
       at SS from +20.17 to -14.05 ps; the post-route stage (runs 020 and 021)
       added 141 cells, made 6 swaps and one clock-gate resize, and ended
       at +4.61 ps of setup at SS and +7.71 ps of hold at FF; its repair
       took 10 minutes and its one routing round 23, after the pin access
       session had unrouted 61 nets, run 019's three DRT-1231 nets among
       them
   * - F4
     - Fitting the clock wire model would move the mean clock arrival from
       which the chip's port timing counts.
     - medium
     - The fit applies from global route on, and the tree stage keeps the
       kit's clock model. The mean arrivals of both clocks must stay within
       2 ps of 1.1's or be given to the chip as a change.
     - The tree stage's leaf arrivals in run 018 (within 0.6 ps of 1.0's);
       on the final databases of runs 020 and 021 sign-off reads clk_core's mean arrival
       1.8, 2.1 and 2.0 ps later than 1.1's at SS, TT and FF, which the
       integration notes give to the chip as a change
   * - F5
     - Spare flops placed before stitching are stitched into a chain, a
       tied-off one stops stitching, a scan flop off a chain fails the scan
       check, and a dont_touch flop stops the tree builder.
     - medium
     - Spare flops go in after stitching as plain DFFHQNx1 named
       ``spare_*``, clocked from clk_core without dont_touch. Only spare
       gates and tie cells are dont_touch.
     - The tree, the scan chain and spare checks and the early sign-off with
       the spares in (run 018); on 1.2's final database (runs 020 and 021) the scan
       and spare checks, the shift simulation through all 16 chains and
       sign-off pass with 116 spare flops off the chains
