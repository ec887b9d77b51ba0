Gorham-QE verification plan
===========================

The engine is checked against a reference model written from the
specification (doc/plan.rst and doc/interface.rst). The model (model/) runs a
schedule over batches, gives the expected egress stream and the cycle bound,
and rejects a schedule that breaks a rule. Its generator writes the test cases
in tests/cases/, which the self-checking testbench (tb/) reads. The testbench
drives the ports only and never looks inside the design.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with four files read by
``$readmemh``. Every file is written by the generator, and its first line is a
comment that says so.

``counts.hex``
  Four 32-bit words: lines in ``script.hex``, beats in ``in.hex``, beats in
  ``out.hex``, and the egress bound. The egress bound is the model's cycles
  per batch for a case that runs egress-bound (``64 x NOUT + T``, the
  plan's egress bound at ``LAGS`` = 0), and 0 for every other case.

``script.hex``
  One 96-bit command a line, run in order:
  ``[95:88]`` command, ``[87:80]`` address, ``[79:64]`` count,
  ``[63:32]`` mask, ``[31:0]`` data.

``in.hex``
  One ingress beat a line, 268 bits: ``{3'b0, tlast, tuser[7:0], tdata[255:0]}``.

``out.hex``
  One expected egress beat a line, 260 bits: ``{3'b0, tlast, tdata[255:0]}``.

.. list-table:: Script commands
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - 0x00
     - ``END``
     - Wait until every expected egress beat has arrived, then finish
   * - 0x01
     - ``WRITE``
     - Register write of ``data`` to ``address``
   * - 0x02
     - ``READ``
     - Register read of ``address``; ``(rdata & mask)`` must equal ``data``
   * - 0x03
     - ``STREAM``
     - Offer the next ``count`` beats of ``in.hex``, and wait until all are
       taken
   * - 0x04
     - ``WAIT_OUT``
     - Wait until ``count`` egress beats in all have arrived
   * - 0x05
     - ``WAIT_IDLE``
     - Read ``STATUS`` until ``BUSY`` and ``OUT_PENDING`` are both 0
   * - 0x06
     - ``WAIT``
     - Wait ``count`` cycles of ``clk_core``
   * - 0x07
     - ``RESET_CORE``
     - Assert ``rst_core_n`` for ``count`` cycles of ``clk_core``. Expected
       beats not yet received are skipped up to line ``data`` of ``out.hex``
   * - 0x08
     - ``RESET_CFG``
     - Assert ``rst_cfg_n`` for ``count`` cycles of ``clk_cfg``
   * - 0x09
     - ``STREAM_ASYNC``
     - Start offering the next ``count`` beats in the background and go on
   * - 0x0A
     - ``WRITE_CUT``
     - Start a register write of ``data`` to ``address``, assert
       ``rst_core_n`` for 8 cycles of ``clk_core`` starting ``count`` cycles of
       ``clk_cfg`` after ``cfg_req`` rises, and wait for ``cfg_ack``

Egress beats are compared in order as they arrive, and every beat must match.
A ``RESET_CORE`` also drops a packet that was partly received.

Testbench runs
--------------

The testbench top is ``qe_engine_tb``. It runs the case named by
``+test=NAME``, and with ``+seed=N`` other than 0 it draws random gaps between
ingress beats and random ``out_tready`` stalls from that seed. A few gaps and
stalls last hundreds of cycles, so that runs end at batch boundaries and both
egress buffers fill. A seeded run also drives noise on the stream and register
port inputs while they carry no transfer. Without a seed the input runs at
full rate and ``out_tready`` stays high. ``clk_core`` takes its period from
``+period_ns``, and ``clk_cfg`` runs at 4 ns with a phase of its own. Both
resets are held for 12 cycles of ``clk_cfg`` at the start.

Besides every egress beat, each run checks these rules at the ports:

* ``in_tready`` and ``out_tvalid`` are low in every cycle in which
  ``rst_core_n`` is low
* ``in_tready`` is low in the cycle after a beat is taken
* ``out_tvalid``, ``out_tdata`` and ``out_tlast`` hold while ``out_tready`` is
  low
* ``cfg_ack`` rises only while ``cfg_req`` is high, falls only after it is
  low, and is low during a register port reset

A run stops at the first failed check, and fails when no beat moves and no
command completes for 20,000 cycles. The workload run prints
``FIGURE batch_cycles``, the mean cycles between packet ends from packet 4 to
the last but one, and the times of those two packet ends
(``workload_from_ns``, ``workload_to_ns``) as a window for power analysis.
A case with a non-zero egress bound prints ``FIGURE egress_batch_cycles``,
measured over the same packets, and the run fails when it is more than 10%
above the bound. The 10% covers the hand-over between packets, which the
bound leaves out. The bound holds only while the sink takes every beat, so
the egress case is run without a seed. Note that the bench still applies the
check to a seeded run: with the back-pressure of seed 6 the same case
measures 350 cycles a batch and fails, although every beat matches.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Covers
     - Finding or rule
   * - ``+test=workload``
     - The benchmark tree at L = 2, 40 batches back to back at full input
       rate, ``XBAR_CONFLICT`` read clear, ``batch_cycles``
     - R1, R5, throughput
   * - ``+test=random_a +seed=1``
     - Six random legal schedules of random shape (1 to 8 columns, 0 to 3
       results, L of 1 to 8, lags up to 7), every ALU type, gaps between
       batches
     - Operations, lag suppression, epilogue
   * - ``+test=random_b +seed=2``
     - Six more random schedules, other draws
     - Operations, lag suppression, epilogue
   * - ``+test=registers``
     - Reset values, readback, read-only and unmapped addresses, sticky
       flags, ``CONFIG``, ``CONST`` and ``SCHED_COMMIT`` ignored while busy
       and taken when idle
     - Register map, writes while busy
   * - ``+test=stalls +seed=3``
     - One batch then a long gap, gaps inside a batch, batches held while
       ``RUN`` is 0, long runs and the benchmark under back-pressure
     - S1, ``out_tready`` low
   * - ``+test=review``
     - A product then an integer stream into one register file, a rotating
       pair read at 2L, three columns in one step, a lagged column, three
       result columns with nulls, a filter on a 32-bit constant, a crossbar
       conflict, ``LAND``, ``LOR``, ``CASE`` and ``COALESCE`` on both logic
       ALUs with A and B each null, a valid zero or a valid non-zero value,
       later writes to a result column and the bitmap, eight operation codes
       that the slot's ALU type lacks or that no type has (``SCHED_ERR`` read
       and cleared after each), early and late ``in_tlast``
     - R1, R2, R3, R6, S2, S6, operations
   * - ``+test=core_reset +seed=4``
     - ``rst_core_n`` alone mid-batch after odd and even numbers of
       crossings, for 8 to 40 cycles, after beat 20 of a batch and while a
       packet leaves, each followed by an access in the first cycle after
       release, during register writes (asserted 0 to 4 ``clk_cfg`` cycles
       after the request), and for 4 to 6 cycles, shorter than a ``clk_cfg``
       cycle, with a read at once after each
     - R4, S4, S5, S6, core reset
   * - ``+test=cfg_reset +seed=5``
     - ``rst_cfg_n`` alone while 12 batches stream, after odd and even
       numbers of crossings, each followed by an access in the first cycle
       after release, then the schedule checked intact
     - R4, register port reset
   * - ``+test=egress``
     - Three result columns at L = 2 over four input columns, 12 batches back
       to back at full input rate with ``out_tready`` high,
       ``egress_batch_cycles`` against the egress bound of 194 cycles
     - R6, egress cycle count

``scripts/run_sizes.sh`` builds ``qe_sizes_tb``, the same testbench around the
engine at ``INT_ALUS`` of 3 and 6, and runs the cases ``sizes_3`` and
``sizes_6`` (R7). These two runs are not part of sign-off.

Surviving mutants
-----------------

The sign-off's mutants check catches 27 of the 30 mutants drawn over all
modules and 18 of the 20 drawn in control logic, which meets its bars of 26
and 14. Five mutants survive the testbench, which stays port-only. A
white-box check of our own, described below the table, shows each of them.

The testbench is also run on the synthesised and final netlists, where the
hierarchy is flattened, and each mutant is simulated on the RTL as Yosys reads
it, also flattened. The testbench therefore observes the ports alone, and a
check on an internal net (a tile's gated clock, a register-file read enable
or the ``BATCHES`` counter) cannot be part of it. A mutant is caught only
through a port, and none of these five reaches one.

We applied each survivor by hand to a copy of the RTL and built the testbench
on it, with probes on the mutated logic added to that copy only. All nine
bench runs passed for every mutant, and the values at every output port
matched those of the unchanged RTL at every edge of both clocks. Mutant 1
was also run against 20 more seeds of each of ``core_reset``, ``cfg_reset``
and ``registers``, with the same result. In the same runs the probes showed
that the mutated logic was active. The reasons in the table are arguments, not
proofs of equivalence.

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 42

   * - Mutant
     - Change
     - Seen inside the engine
     - Why no port shows it
   * - 1
     - ``qe_cfg_sync``: ``link_ack`` taken as 1 where the core end of the
       request leaves ``CORE_DISARMED``
     - The core end stepped to ``CORE_READY`` while the link was down, 8
       times in each run with only the first reset, 32 times in
       ``cfg_reset`` and 140 times in ``core_reset``
     - ``CORE_READY`` falls back while ``link_ack`` is low and captures
       nothing, so the two designs differ only if the synchronised transfer
       request is high in the first cycle of ``link_ack``. At the clk_cfg
       end, ``transfer_request`` rises only while the link is up, which
       needs ``link_ack`` seen back through the synchroniser, and falls no
       later than ``link_request``. Both cross in one synchroniser, so the
       request is low whenever ``link_ack`` rises, after any reset of either
       domain.
   * - 18
     - ``qe_sram_schedule``: the schedule macro clocked on the falling edge
       of ``clk_core``
     - Not probed
     - Every macro input comes from rising-edge flops and holds for the
       whole cycle, so the macro sees the same accesses in the same order,
       half a cycle earlier. The read data is taken into the step word only
       at the end of the next cycle, when both clockings have delivered the
       same word. The change is one of timing (half-cycle paths into and out
       of the macro), which static timing sees and a zero-delay testbench
       cannot.
   * - 31
     - ``qe_tile`` of ALU 3: the operand B read enabled for a slot that does
       not issue
     - Up to 11,746 extra bank B reads in a run, in five of the nine runs
     - The extra reads belong to a slot that does not issue, so their rows
       carry no valid bit. A slot that names a B register reads it again for
       each row pair, and one with a constant, a lane or no B operand does not
       use the read word. Only power changes.
   * - 90
     - ``qe_sequencer``: bit 23 of ``BATCHES + 1`` stuck at 0
     - Not reached, since the count reached at most 40
     - The count first needs bit 23 after 2^23 (8,388,608) packets. A batch
       takes at least 64 cycles (L = 1), so that is over 500 million cycles,
       while all nine bench runs together take about 165,000. ``BATCHES`` is
       read-only and resets to 0, so no port sets it closer.
   * - 102
     - ``qe_tile`` of ALU 7: ``pipeline_busy`` held at 1
     - Tile 7's gated clock ran in every cycle, against 58 to 5,823 edges
       per run in the unchanged RTL
     - The extra edges come while no row is in flight and no register-file
       write is due. They load registers whose outputs are qualified by
       valid bits that stay 0, or that the next issuing slot loads again.
       Only power changes.

Mutants 31 and 102 cost power and mutant 18 changes timing, so a check for
them has to look inside the engine rather than at its ports.

White-box check
~~~~~~~~~~~~~~~

``make check-intent`` builds the testbench top ``qe_engine_tb`` with the
checkers in ``tb/intent/``, which ``bind`` attaches to the RTL modules.
Nothing is added to rtl/, and the testbench files are not changed. The target
runs the nine bench runs on the RTL with Verilator, as the testbench is run,
and writes only under ``build/intent/``. It is not part of the sign-off's
bench, and it does not run on the netlists, whose flattened names the binds
cannot reach.

.. list-table:: Checks
   :header-rows: 1
   :widths: 26 52 22

   * - Check
     - Rule
     - Antecedent
   * - ``regfile_read_without_issue``
     - At each edge of a tile's register-file clock, bank A or B is read only
       in the eight issue cycles of a slot that issues (live, not ``NOP``,
       with a destination) and names a register for that operand. Every tile
       and both banks are checked
     - A bank read
   * - ``tile_clock_without_work``
     - A tile's gated clock rises at a clk_core edge only when, at that edge
       or the one before, the tile is in reset, starts an issuing slot, holds
       a valid row in a pipeline stage, or has a register-file write on its
       way or pending (or ``scan_en`` is high). The one edge after the work
       ends clears the last valid bit
     - A rising edge of the gated clock
   * - ``tile_clock_stopped_with_work``
     - Out of reset, a tile's gated clock rises at every edge at which the
       tile starts an issuing slot, holds a valid row, or has a write arriving
       or pending
     - An edge with such work
   * - ``core_ready_without_link``
     - The core end of the register request leaves ``CORE_DISARMED`` only
       while ``link_ack`` is high
     - A step out of ``CORE_DISARMED``
   * - ``macro_clock_off_edge``
     - Each of the 37 clock pins of the 21 macros rises and falls with the
       clock of its wrapper: ``clk_core`` for the schedule SRAM and the
       ingress buffers, the unit's or tile's gated clock for the others. The
       pins of the schedule SRAM and the ingress buffers are also held
       against the engine's ``clk_core`` input, so an inverted clock fails
       whether it is in the wrapper or in the unit above it
     - A rising edge of a macro clock pin
   * - ``batches_step_not_one``
     - ``BATCHES`` steps by exactly one, modulo 2^32, at each completed
       packet, returns to 0 in reset, and holds otherwise
     - A completed packet
   * - ``batches_carry_into_bit_23``
     - A cover with no assertion of its own: a packet completes while bits
       22 to 0 of ``BATCHES`` are all ones
     - Such a packet

A failing assertion prints the instance and time, then its fixed message
(``INTENT FAIL`` and the check's name) on a line of its own, and stops its
run. At the end of a run every check prints how often it was evaluated and
how often its antecedent held, and the target adds these up over the nine
runs. A check whose antecedent never held fails the target as vacuous, and so
does a run that stops early, lacks ``BENCH PASS``, or was built with its
assertions switched off. A clean target ends with a line of the form
``INTENT PASS 7 checks evaluated in 9 runs, antecedents fired: ...`` that gives
each check's count.

``BATCHES`` first needs bit 23 after 2^23 packets, so the workload run is also
a white-box test. Its plusarg ``+intent_batches_from=8388605`` sets the count
three packets short of bit 23 after the core reset, and subtracts the same
offset once bit 23 is set, so the testbench still reads 40 at the end. The
checker takes both deposits into the count it expects.

Each survivor is a patch in ``tests/faults/`` that applies the mutant to rtl/,
and a ``[[fault]]`` in signoff/qe_engine.toml whose command is
``make check-intent`` and whose expected message is that of its assertion.
The sign-off's faults check thus shows each assertion failing on its mutant.
In our runs of the target on each patched copy, the runs below failed and the
other runs passed.

.. list-table:: Survivors under the white-box check
   :header-rows: 1
   :widths: 8 34 30 28

   * - Mutant
     - Fault
     - Failing check
     - Failing runs
   * - 1
     - ``core_ready_without_link.patch``
     - ``core_ready_without_link``
     - All nine, just after the first core reset
   * - 18
     - ``schedule_clock_falling_edge.patch``
     - ``macro_clock_off_edge``
     - All nine, at the first edge of ``clk_core``
   * - 31
     - ``tile_read_without_issue.patch``
     - ``regfile_read_without_issue``
     - ``random_a``, ``random_b``, ``registers``, ``review`` and
       ``cfg_reset``
   * - 90
     - ``batches_bit_23_stuck.patch``
     - ``batches_step_not_one``
     - ``workload``, at the carry into bit 23
   * - 102
     - ``tile_clock_always_on.patch``
     - ``tile_clock_without_work``
     - All nine, at the first idle cycle of tile 7

A sixth fault, ``tile_clock_misses_issue.patch``, leaves an idle tile's gate
closed at the ``step_start`` of an issuing slot. It fails
``tile_clock_stopped_with_work``, the one assertion that no survivor reaches.
The patches for mutants 31 and 102 name ALU 3 and ALU 7 by the tile's
``INDEX``, because the sign-off's mutants are drawn in the flattened design,
one instance at a time. The five mutants still count as survivors in the
sign-off's mutants check, which runs the testbench alone.
