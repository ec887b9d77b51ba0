Gorham-QE
=========

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The host compiles a filter or projection into a static schedule
of up to 64 steps. The engine takes column batches of 128 rows on a 256-bit
AXI4-Stream, evaluates the schedule on eight typed ALUs (five integer, two
logic, one multiply), and sends result columns and a per-row selection bitmap
out on a second 256-bit stream. It is built flat in ASAP7 at 1.1 GHz
(909 ps), with 21 SRAM macros and about 65,000 standard cells.

![Final layout of run 008 by cell kind (logic green, flops blue, clock cells red, hold buffers orange, macros grey): ingress buffers at the south-west, schedule SRAM on the north edge, register-file pairs on both long edges, egress buffers at the east](runs/008-layout.png)

Targets and results
-------------------

Figures are from the runs named, on the commits that the table of runs
(`runs/runs.csv`) gives. Timing that passes through a macro rests on the
kit's typical-only SRAM views and is an estimate. Figures before routing use
estimated wire parasitics, not extracted ones.

| Target (from the requirements) | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps, WNS >= 0 | setup slack +6.1 ps at SS (+125.4 ps at TT, +158.0 ps at FF) on extracted parasitics | `signoff` slack, run 008 |
| Hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | +9.7 ps at SS, +6.6 ps at TT, +0.9 ps at FF in func; +0.9 ps at FF in shift | `signoff` slack, run 008 |
| Throughput, 16-node tree, 128-row batch | at most 160 cycles | 135 cycles (`bench_batch_cycles`) | `signoff` bench, workload run, run 008 |
| Egress-bound batch, three result columns | bound 194, goal at most 213 | 199 cycles | `signoff` bench and goals, run 008 |
| Ingress input delay | 365 ps | in the SDC from the mean arrival; `sdc` check passes | `signoff` sdc, run 008 |
| Egress output delay | 455 ps | as above; `out_tready` at 455 ps and `in_tready` at 365 ps too | `signoff` sdc, run 008 |
| Register port input and output delay | 45% of 4 ns | as above | `signoff` sdc, run 008 |
| Starting utilisation | 52% | 52.29% at the floorplan; 55.0% with macros at the end | `scripts/utilisation.tcl`, `signoff` placement |
| Outline | 2:1, long east-west | 276.48 x 138.24 um die | `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% of cells | 3.0% (2,261 of 75,262 cells) | `scripts/vt_share.tcl`, run 008 final database |
| Clock insertion delay, corner pin to every flop and macro clock pin | at most 350 ps | 311.2 ps at SS, 204.1 ps at FF | `scripts/clock_report.tcl`, run 008 final database with its parasitics |
| Clock skew, macro pins included | at most 80 ps | 62.3 ps at SS, 48.4 ps at FF | as above |
| Hold buffers | at most 10% of cell area | 5.06% (7,546 cells, 550.1 um2) | `scripts/hold_buffers.tcl`, run 008 |
| Static IR drop | at most 3% a rail | **6.85% on VDD, 5.55% on VSS: missed**, at the register files of tile 0 (estimate: macro power from the plan's full-load figures) | `signoff` ir, run 008 |
| Slew | 320 ps (Liberty) | **376 ps at 9 scan enable pins of cloned clock gates: missed** | `signoff` electrical, run 008 |
| Scan | at most 16 chains, within 10% | 16 chains of 817 to 818 flops; shift simulation passes through all 16 on the final netlist | `scripts/scan_chains.tcl`, `scripts/scan_shift.sh`, run 008 |
| Four-state reset | no control output unknown | 688 samples, none unknown | `scripts/reset_xcheck.sh` |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 27 of 30 (90%) and 18 of 20 (90%); 98.9% lines, 98.7% branches | `signoff` mutants and coverage, run 008 and CI |

Status
------

The engine is **not signed off**. Run 008 took the design from synthesis to
GDS and ran the complete sign-off in both modes at SS, TT and FF with
extracted parasitics (`signoff run signoff/qe_engine.toml --record`, on
commit efb2a4f with the pending list of this commit). Its verdict was
`SIGNOFF FAIL`: 25 checks passed, `ir` and `electrical` were open under
their pending rows, and `rtl` failed. The misses now stand in
`signoff/pending`:

* Static IR drop: 6.85% on VDD and 5.55% on VSS against 3%, worst at the
  register files of tile 0 on the south edge. This needs a denser grid over
  the register-file rows or more feed points, and so a new floorplan and
  power grid run.
* Slew: 9 scan enable pins of cloned clock gates in tiles 2 and 3 reach
  376 ps against 320 ps once the wires are extracted. The ECO stage's routing
  round, which would buffer these nets, stops on `DRT-1231` (a pin without
  an access point at `u_cfg_sync.commit_word[186]/SE`), so the ECO mends
  setup by threshold swaps alone and the slew stays as routed.
* RTL match: the `rtl` check finds 3,104 of 13,216 registers' next states
  and 50 of 2,997 macro inputs different from the RTL, the macros' clock
  pins among them. `equiv` proves the final netlist equal to the
  synthesised one, clocks included, so the difference lies between the RTL
  and synthesis as the check reads them, around the clock gates that feed
  the macros. The bench passes on both netlists (`gatesim`). The cause is
  not yet established. This row joined the pending list after run 008 had
  started, so that run's verdict counts it as a failure.

Closed: the specification and review table, the reference model and its
cases, the full RTL at `INT_ALUS = 5` (frozen, about 65,700 cells after
synthesis and 75,262 after the flow, 21 macros), the testbench with mutants
and coverage in CI, constraints for both modes, the flow to GDS, and the
project's own checks on the final database: clock insertion and skew, hold
buffers, SLVT share, utilisation, floorplan rules, the scan chains and the
shift simulation through all 16 chains on the final netlist, and the
four-state reset simulation, each seen failing on a bad input
(`make check-*-bad`).

Not done: a single `make signoff` from a clean checkout. Run 008 ran the
same make targets stage by stage in one checkout, where make's input hashes
kept synthesis to placement from run 005; the ECO stage was changed and
rerun after the routing stage had finished.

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
sign-off command in both modes and the project's own checks. It runs outside
CI. At 8 threads run 008's stages took about 4 hours (global route with its
repair 57 minutes, detailed route 111 minutes at a 30 GB peak), and the
sign-off command about an hour more. `make picture` draws the final layout
by cell kind.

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
