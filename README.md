Gorham-QE
=========

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The host compiles a filter or projection into a static schedule
of up to 64 steps. The engine takes column batches of 128 rows on a 256-bit
AXI4-Stream, evaluates the schedule on eight typed ALUs (five integer, two
logic, one multiply), and sends result columns and a per-row selection bitmap
out on a second 256-bit stream. It is built flat in ASAP7 at 1.1 GHz
(909 ps), with 21 SRAM macros and about 65,000 standard cells.

![Final layout of release 1.0 (run 013) by cell kind (logic green, flops blue, clock cells red, hold buffers orange, macros grey): ingress buffers at the south-west, schedule SRAM on the north edge, register-file pairs on both long edges, egress buffers at the east](runs/013-layout.png)

Targets and results
-------------------

Every figure is from run 013 (commit 3245984), and run 014 reproduced them on the same build inputs. Timing that passes through a
macro rests on the kit's typical-only SRAM views and is an estimate, as are
power and IR drop.

| Target (from the requirements) | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps, WNS >= 0 | setup slack +8.67 ps at SS (+134.9 ps at TT, +189.8 ps at FF) on extracted parasitics | `signoff` slack |
| Hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | +5.0 ps at SS, +5.6 ps at TT (both at an ingress validity flop), +1.3 ps at FF (at a schedule SRAM data input, an estimate), in both modes | `signoff` slack |
| Throughput, 16-node tree, 128-row batch | at most 160 cycles | 135 cycles (`bench_batch_cycles`) | `signoff` bench, workload run |
| Egress-bound batch, three result columns | bound 194, goal at most 213 | 199 cycles | `signoff` bench and goals |
| Ingress input delay | 365 ps | in the SDC from the mean arrival; `sdc` check passes; the Liberty views leave 108.6 ps or more of setup room at every input at SS | `signoff` sdc, `make check-liberty` |
| Egress output delay | 455 ps | as above; `out_tready` at 455 ps and `in_tready` at 365 ps, both in the locked limits | `signoff` sdc |
| Register port input and output delay | 45% of 4 ns | as above | `signoff` sdc |
| Starting utilisation | 52% | 52.15% at the floorplan; 55.31% at the end | `scripts/utilisation.tcl` |
| Outline | 2:1, long east-west | 276.48 x 138.24 um die (38,220.6 um2), fixed in the floorplan | `scripts/utilisation.tcl`, `scripts/check_floorplan.tcl`, `signoff` goals |
| SLVT share | at most 35% of cells | 2.5% (1,910 of 76,042 cells) | `scripts/vt_share.tcl` |
| Clock insertion delay, corner pin to every flop and macro clock pin | at most 350 ps | 318.3 ps at SS, 202.7 ps at FF | `scripts/clock_report.tcl`, final database with its parasitics |
| Clock skew, macro pins included | at most 80 ps | 43.7 ps at SS, 28.7 ps at FF (the sign-off command's own figure: 45.6 ps) | as above |
| Hold buffers | at most 10% of cell area | 5.06% (7,619 cells, 555.4 um2) | `scripts/hold_buffers.tcl` |
| Static IR drop | at most 3% a rail | 2.31% (16.2 mV) at the register files (estimate, at the power of the row below) | `signoff` ir |
| Slew | 320 ps (Liberty) | met at every corner in both modes | `signoff` electrical |
| Clock slew | 60 ps at TT | 55.0 ps | `signoff` clocks |
| Scan | at most 16 chains, within 10% | 16 chains of 817 to 818 flops; shift simulation passes through all 16 on the final netlist (1,652 cycles) | `scripts/scan_chains.tcl`, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | 688 samples, none unknown | `scripts/reset_xcheck.sh` |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 90% and 90%; 98.9% lines, 98.7% branches | `signoff` mutants and coverage |
| Power at TT (estimate) | none set | 152.9 mW. The macros take 125.7 mW, which is 83.7 mW from their abstract models and 42.0 mW of the plan's full-load figures that the sign-off configuration adds to them. The rest of the engine takes 27.2 mW, 10.2 mW of it clock power | `signoff` power |

Status
------

The engine is signed off as release 1.0, built from commit 3245984 (see
Releases below). Run 013, one `make signoff` from a clean checkout of that
commit with an empty build folder at 12 threads, ended in

    SIGNOFF PASS qe_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and every project check after it passed. `signoff run
signoff/qe_engine.toml --release` then passed on the same build
(`SIGNOFF PASS qe_engine: 29 passed`, the record check among them). Run 013
is both the closure run and the release run: no second full run was made
after closure ended. The commits after 3245984 leave every input of the
1.0 database as it was (rtl/, constraints/, flow/ and the Makefile's stage
rules up to `build/flow/6_final.odb`). They add the hold ECO, the white-box
check and their CI targets, let the view and check rules take the ECO's
database folder, split the sign-off settings that both configurations share
into signoff/qe_engine.common.toml, and set the thread default to 12.
runs/013-signoff-pass.rst is the record of the run.

Run 014 rebuilt release 1.0 on a new machine from an empty build folder at
12 threads. Every stage's figures equalled run 013's, and sign-off of that
database gave `SIGNOFF PASS qe_engine: 30 passed`, with the record check
passing against run 013's figures and the new faults check passing 6 of 6.
Every project check passed on it as well.

Release 1.1, a hold ECO on the 1.0 database, is under way and not signed
off. Its target is +6 ps of hold at SS, TT and FF in both modes, as margin
for flat timing at the chip level, which can read a block's inner hold 4 to
6 ps worse than the block alone. The ECO (`make eco`, scripts in eco/) adds
delay cells on 1.0's routed database, moves no other cell and routes only
the changed nets. It is judged by signoff/qe_engine_hold.toml, which adds a
`[frozen]` table and a 6 ps goal on hold. Its first attempt in run 014 added
249 delay cells and routed them with no marker, and raised hold to +14.96 ps
at SS and +14.13 ps at TT. At FF every endpoint but one reached +7.09 ps or
more, but repair_timing passed over the schedule SRAM's `wd_in[100]`, which
stayed at +1.29 ps, so the ECO's own check failed and no database was left
to sign off. A second attempt, which gives each endpoint that
repair_timing leaves delay cells in front of its pin, found no such endpoint
in the resizer's own timing and would have repeated the first, so it was
stopped before routing. The third reads the SPEF again before that check.
It found `wd_in[100]` and three other endpoints there and placed 253 cells,
but it was stopped before its routing round, so it has no timed result yet. signoff/pending lists the ECO's sign-off and its own margin check as
open. runs/014-hold-eco.rst is the record, and it also finds where the 8 ps
between global route (+9.4 ps) and the routed database (+1.29 ps) went: the
global-route estimates give short signal nets more load than the router
draws, so the hold buffers placed there delay less once routed.

Known weaknesses, none of them a miss:

* Hold at FF is +1.3 ps at a schedule SRAM input, on typical-only macro
  views. Flat timing at the chip level may read a block's inner hold a few
  picoseconds worse than the block alone does. Release 1.1 is to raise it
  to +6 ps.
* Setup at SS has 8.67 ps of room, on the multiplier operand select of
  tile 7.
* Five mutants survive the port-only testbench. A white-box check of our
  own (`make check-intent`, in CI) binds assertions to the RTL and fails on
  each of them, and each is a sign-off fault. The Gorham-QE verification
  plan, section Surviving mutants, gives the checks.

These fixes change the 1.0 database, so they wait for a re-implementation
release:

* Hold repair at global route counts on delay that the routed wires do not
  give (runs/014-hold-eco.rst). It needs a larger margin there, or a repair
  on extracted wires after detailed routing.
* flow/eco.tcl enters its routing round only below 0 ps of hold, although
  the stage sets a 5 ps margin, and if that round fails it falls back on
  threshold swaps alone and leaves the misses as routed.
* The step that reads the SDC again once the wires exist is written out in
  five stages (cts, global_route, eco, eco_route, final) and belongs in one
  procedure in flow/setup.tcl, with the SPEF still read after the SDC. Each
  stage also reads the SDC three times where one read on the wires would
  do.

Releases
--------

The repository carries no tags, so each release is named here by two
commits: the one whose build inputs made its run, and the one whose
runs/signoff.csv holds that run's figures. Run 013's record does not state
its tool versions, so the table gives the versions installed now as well.

| Release | Build inputs | Figures in runs/signoff.csv | Run | OpenROAD | ORFS | signoff |
|---|---|---|---|---|---|---|
| 1.0 | 3245984 | 070e8e9 | 013 | not recorded (26Q2 installed now) | not recorded (the installed copy states no version) | not recorded (1.6d installed now) |
| 1.1, not yet released | 3245984 for the 1.0 database, and the hold ECO of eco/ | none yet | not yet made (run 014 was the ECO's first attempt) | 26Q2 in run 014 | no version stated | 1.6d in run 014 |

To rebuild release 1.0 and run its release bars, we check out its build
commit in a fresh clone, so that the build folder starts empty, and run the
flow at 12 threads. The release runs are pinned at 12 threads because the
layout differs at any other count, and the Makefile of 3245984 defaults to
8. The release bars compare the run's figures with runs/signoff.csv, which
at 3245984 still holds run 012's, so run 013's file is brought in from
070e8e9 before them. From the project's root:

    git clone . ../gorham-qe-1.0
    cd ../gorham-qe-1.0
    git checkout 3245984
    make signoff THREADS=12 SIGNOFF_JOBS=8
    git checkout 070e8e9 -- runs/signoff.csv
    signoff run signoff/qe_engine.toml --release -j 10 --out build/signoff/release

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

It runs, side by side, the sign-off command on the lock, the design
description and the testbench (with mutants and coverage), the reference
model's tests and the check that the committed cases match their generator,
the engine at `INT_ALUS` of 3 and 6, the four-state reset simulation, and
the flow through detailed placement in `build/ci/flow`, followed by the
sign-off command's early checks on the placed database and the project's
floorplan check (with its bad case). CI places by wirelength alone
(`GPL_TIMING_DRIVEN=0`), the one way in which its layout differs from the
full flow's; none of the checks it runs depends on where the cells lie, and
only `make signoff` judges slack.

`make views` builds the hand-off views into the build folder from the final
database: the GDS, the netlist without and with the physical-only cells
(`6_final.v`, `6_final_physical.v`), the SPEF, an abstract LEF with the M8
and M9 straps as supply pins (`qe_engine.lef`), Liberty at slow, typical and
fast in the functional mode (`qe_engine_{slow,typical,fast}.lib`), each
mode's SDC as signed off (`qe_engine_{func,shift}.sdc`), the pin list
(`build/handoff/pin_list.txt`) and the clock report at SS and FF
(`build/handoff/clock_report_{SS,FF}.txt`). `make check-views` checks the LEF
and the Liberty port timing against the budgets. doc/integration.rst tells
the chip team how to use them.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
sign-off command in both modes and the project's own checks. It runs outside
CI. At 12 threads run 013 took 3 hours 58 minutes from an empty build
folder (global placement 22 minutes, global route with its repair 50
minutes, detailed route 85 minutes at a 33 GB peak, ECO 5 minutes, the
sign-off command 33 minutes at 8 jobs). `make picture` draws the final layout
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
| `doc/` | The specification (`plan.rst`, `interface.rst`), the benchmark, the floorplan, the verification plan, the design review and the integration notes for the chip team (`integration.rst`) |
| `rtl/` | The engine's SystemVerilog, one module a file |
| `tb/` | The testbench, the scan and reset testbenches, and the macros' simulation models |
| `model/` | The reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages after it |
| `scripts/` | The project's own checks, and the generators of the abstract LEF, the pin list and the clock report |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
