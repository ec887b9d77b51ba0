Gorham-QE
=========

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The host compiles a filter or projection into a static schedule
of up to 64 steps. The engine takes column batches of 128 rows on a 256-bit
AXI4-Stream, evaluates the schedule on eight typed ALUs (five integer, two
logic, one multiply), and sends result columns and a per-row selection bitmap
out on a second 256-bit stream. It is built flat in ASAP7 at 1.1 GHz
(909 ps), with 21 SRAM macros and about 65,000 standard cells.

![Placed engine, run 001: ingress buffers at the south-west, schedule SRAM on the north edge, register-file pairs on both long edges, egress buffers at the east](runs/001-layout.png)

Targets and results
-------------------

Figures are from the runs named, on the commits that the table of runs
(`runs/runs.csv`) gives. Timing that passes through a macro rests on the
kit's typical-only SRAM views and is an estimate. Figures before routing use
estimated wire parasitics, not extracted ones.

| Target (from the requirements) | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps, WNS >= 0 | +14.8 ps after placement (ideal clocks); after global route every register path meets, and the one failing path (-89.8 ps) is the reset-to-`out_tvalid` bound, open below | runs 001 and 005 |
| Hold at SS and FF, 10 ps uncertainty | WNS >= 0 | +9.6 ps after global route and repair, before detailed routing | run 005 |
| Throughput, 16-node tree, 128-row batch | at most 160 cycles | 135 cycles (`bench_batch_cycles`) | `signoff` bench, workload run |
| Egress-bound batch, three result columns | bound 194, goal at most 213 | 199 cycles | `signoff` bench, egress run |
| Ingress input delay | 365 ps | in the SDC from the mean arrival; `sdc` check passes | `signoff --early` in CI |
| Egress output delay | 455 ps | as above; `out_tready` at 455 ps and `in_tready` at 365 ps too | `signoff --early` in CI |
| Register port input and output delay | 45% of 4 ns | as above | `signoff --early` in CI |
| Starting utilisation | 52% | 52.29% at the floorplan | `scripts/utilisation.tcl` |
| Outline | 2:1, long east-west | 276.48 x 138.24 um die | `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells | 3.1% | `scripts/vt_share.tcl`, clock tree database |
| Clock insertion delay, corner pin to every flop and macro clock pin | at most 350 ps | 344.9 ps at SS | `scripts/clock_report.tcl`, clock tree database |
| Clock skew, macro pins included | at most 80 ps | 62.7 ps at SS | as above |
| Hold buffers | at most 10% of cell area | 3.11% | `scripts/hold_buffers.tcl`, run 004 |
| Static IR drop | at most 3% a rail | not yet run | |
| Scan | at most 16 chains, within 10% | 16 chains of 817 to 818 flops; shift simulation passes through all 16 | `scripts/scan_chains.tcl`, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | 688 samples, none unknown | `scripts/reset_xcheck.sh` |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 27 of 30 and 18 of 20; 98.9% lines, 98.7% branches | `signoff` in CI |

Status
------

The engine is **not signed off**. No routed database exists yet, so the
sign-off command has not run its layout, timing, decks or power checks, and
`signoff/pending` lists what stands open.

Closed: the specification and review table, the reference model and its
cases, the full RTL at `INT_ALUS = 5` (about 65,700 cells after synthesis,
21 macros), the testbench with mutants and coverage in CI, constraints for
both modes, and the flow through placement, scan stitching and the clock
tree, with the project's own checks on that database.

Open:

* Routing, fill, GDS and the complete sign-off run in both modes. The flow's
  routing and final stages exist (`make route final gds signoff`) but have
  not finished a run.
* The bound on `rst_core_n` to `out_tvalid` failed in runs 004 and 005
  (-89.8 ps after global route) because the reset's input delay counted from
  the mean clock arrival, which the latency-free bound then carried as delay.
  The functional SDC now counts it from the clock's source, and the early
  sign-off passes with it, but no flow run has used it yet.
* The clock-tree stage of runs 003 to 005 gave six new cells the name of an
  existing net, which Icarus rejects in the written netlist. The scan shift
  simulation ran on a copy with those cells renamed. flow/cts.tcl now names
  them apart, which no run has used yet.
* Static IR drop and power, which need the routed database.

RTL freeze and outline
----------------------

The RTL is frozen at the sources of commit 9a1431c. The outline comes from
the synthesis of run 001 (commit 370ba19): 9,812 um2 of standard cells with
the scan flops swapped in and 9,515 um2 of macros at 52% utilisation give a
core area of 37,167 um2, built as a core of 274.32 x 136.08 um (37,329 um2)
and a 2:1 die of 276.48 x 138.24 um (38,220 um2). doc/plan.rst (RTL freeze
and outline) gives the derivation; a later RTL change needs a reason from a
report, a review finding or a failing test.

Running it
----------

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description and the
testbench (with mutants and coverage), the reference model's tests and the
check that the committed cases match their generator, the engine at
`INT_ALUS` of 3 and 6, the flow through global placement, the sign-off
command's early checks on the placed database, and the project's floorplan
check.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command in both modes and the project's own checks. It takes hours
and runs outside CI.

Tools
-----

The project needs these installed tools, used where they lie:

* `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
* Yosys with its built-in slang front end, Verilator, Icarus Verilog and
  KLayout.
* Python 3.11 with pytest for the reference model's tests.

Contents
--------

| Folder | Contents |
|---|---|
| `doc/` | The specification (`plan.rst`, `interface.rst`), the benchmark, the floorplan, the verification plan and the design review |
| `rtl/` | The engine's SystemVerilog, one module a file |
| `tb/` | The testbench, the scan and reset testbenches, and the macros' simulation models |
| `model/` | The reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages after it |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
