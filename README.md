Gorham-QE
=========

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The host compiles a filter or projection into a static schedule
of up to 64 steps. The engine takes column batches of 128 rows on a 256-bit
AXI4-Stream, evaluates the schedule on eight typed ALUs (five integer, two
logic, one multiply), and sends result columns and a per-row selection bitmap
out on a second 256-bit stream. It is built flat in ASAP7 at 1.1 GHz
(909 ps), with 21 SRAM macros and about 65,000 standard cells.

![Final layout of release 1.2 (runs 020 and 021, byte-equal pictures) by cell kind (logic green, flops blue, clock cells red, hold buffers orange, spare groups purple, macros grey): ingress buffers at the south-west, schedule SRAM on the north edge, register-file pairs on both long edges, egress buffers at the east. Release 1.1's layout (runs 015 and 016) is runs/015-eco-layout.png](runs/020-layout.png)

Targets and results
-------------------

Release 1.2 is the release for integration. It is a new layout at 1.1's
outline, pins and macro placement, in which the flow makes the hold margin
itself, with spare cells for metal-only fixes. Its figures are from run 021,
the release run (commit a2fc9af). Release 1.1 is release 1.0's layout with a
hold ECO on it, and its figures are from run 015, which the release run 016
(commit 5841ed1) repeated exactly. Timing that passes through a macro rests
on the kit's typical-only SRAM views and is an estimate, as are power and IR
drop.

| Target (from the requirements) | Limit | 1.1, runs 015 and 016 | 1.2, run 021 | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps, WNS >= 0 | setup slack +8.33 ps at SS (+133.4 ps at TT, +189.1 ps at FF) on extracted parasitics, at tile 7's multiplier operand select | +4.61 ps at SS (+122.1 ps at TT, +176.9 ps at FF), from an ingress lane register to tile 7's multiplier | `signoff` slack |
| Hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | +15.0 ps at SS, +13.3 ps at TT (an ingress validity flop), +7.4 ps at FF (an ingress buffer data input, an estimate), in both modes | +16.8 ps at SS, +14.9 ps at TT, +7.7 ps at FF (from `scan_in[5]` to an ingress validity flop), in both modes | `signoff` slack |
| Hold margin for flat chip timing | at least +6 ps, every corner and mode | +7.4 ps, met | +7.7 ps, met | `signoff` goals (1.1: qe_engine_hold) |
| Throughput, 16-node tree, 128-row batch | at most 160 cycles | 135 cycles (`bench_batch_cycles`) | 135 cycles (the same RTL) | `signoff` bench, workload run |
| Egress-bound batch, three result columns | bound 194 (for `LAGS` = 0), goal at most 213 | 199 cycles | 199 cycles (the same RTL) | `signoff` bench and goals |
| Ingress input delay | 365 ps | in the SDC from the mean arrival; `sdc` check passes; the Liberty views leave 108.5 ps or more of setup room at every input at SS | as 1.1; 100.2 ps of setup room at the least, at `out_tready` | `signoff` sdc, `make check-liberty` |
| Egress output delay | 455 ps | as above; `out_tready` at 455 ps and `in_tready` at 365 ps, both in the locked limits | as 1.1 | `signoff` sdc |
| Register port input and output delay | 45% of 4 ns | as above | as 1.1 | `signoff` sdc |
| Starting utilisation | 52% | 52.15% at the floorplan; 55.36% at the end | 52.15% at the floorplan; 55.84% at the end | `scripts/utilisation.tcl`, `signoff` size |
| Outline | 2:1, long east-west | 276.48 x 138.24 um die (38,220.6 um2), fixed in the floorplan | unchanged (`signoff` frozen, against 1.1's outline) | `scripts/utilisation.tcl`, `scripts/check_floorplan.tcl`, `signoff` goals |
| SLVT share | at most 35% of cells | 2.5% (1,910 of 76,295 cells) | 2.5% (1,920 of 78,127 cells) | `scripts/vt_share.tcl` |
| Clock insertion delay, corner pin to every flop and macro clock pin | at most 350 ps | 318.3 ps at SS, 202.7 ps at FF | 318.8 ps at SS, 202.9 ps at FF | `scripts/clock_report.tcl`, final database with its parasitics |
| Clock skew, macro pins included | at most 80 ps | 43.3 ps at SS, 28.7 ps at FF (sign-off: 45.6 ps) | 42.3 ps at SS, 27.3 ps at FF (sign-off: 40.2 ps) | as above |
| Hold buffers | at most 10% of cell area | 5.28% (7,967 cells, 580.8 um2) | 5.70% (8,747 cells, 637.6 um2) | `scripts/hold_buffers.tcl` |
| Static IR drop | at most 3% a rail | 2.31% (16.2 mV) at the register files (estimate, at the power of the row below) | 2.31% (16.2 mV), estimate | `signoff` ir |
| Slew | 320 ps (Liberty) | met at every corner in both modes | met | `signoff` electrical |
| Clock slew | 60 ps at TT | 55.0 ps | 48.7 ps | `signoff` clocks |
| Scan | at most 16 chains, within 10% | 16 chains of 817 to 818 flops; shift simulation passes through all 16 on the ECO's netlist (1,652 cycles) | 16 chains of 817 to 818 flops; shift simulation passes through all 16 with the spares in (1,652 cycles) | `scripts/scan_chains.tcl`, `scripts/scan_shift.sh`, `scripts/check_floorplan.tcl` in CI |
| Four-state reset | no control output unknown | 688 samples, none unknown | the same (RTL) | `scripts/reset_xcheck.sh` |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 90% and 90%; 98.9% lines, 98.7% branches | the same (RTL) | `signoff` mutants and coverage |
| Power at TT (estimate) | none set | 152.9 mW. The macros take 125.7 mW, which is 83.7 mW from their abstract models and 42.0 mW of the plan's full-load figures that the sign-off configuration adds to them. The rest of the engine takes 27.2 mW, 10.2 mW of it clock power | 153.6 mW (macros 125.7 mW, clock 10.8 mW) | `signoff` power |

Status
------

Release 1.2 is signed off and released. Run 021, its release run, was one
`make signoff THREADS=12 SIGNOFF_JOBS=8` from a clean checkout of a2fc9af
with an empty build folder. It gave `SIGNOFF PASS qe_engine: 30 passed`,
with the frozen check against 1.1's outline DEF and the 6 ps goal on
`hold_slack_ns` passing, and every project check passed. `--release` then
passed on the same build (`SIGNOFF PASS qe_engine: 31 passed`, the lock and
record checks among them). Every stage's figures equal those of run 020,
1.2's first build, which was made in steps in one build folder.
runs/021-release-run.rst is the record, and runs/020-release-1.2-signoff.rst
tells how the post-route stage was brought to a clean routing round.

The flow builds 1.2 as follows. A spares stage after scan stitching places
58 groups of spare cells (flow/spares.tcl). Global route repairs setup to
20 ps and hold to 11 ps at SS, TT and FF in both modes, on signal wire
values fitted to this block's extraction (flow/wire_rc.tcl). The post-route
stage (flow/post_route.sh) then times the routed database on its extracted
wires, repairs slew and capacitance to 10% under their limits, gives each
clock driver over 57 ps of slew at TT the next larger size of its cell,
repairs setup and hold, and unroutes every net that touches an SDFHx pin's
M2 shapes away from its access points before its one routing round.
Ungated macros hang on the nearest clock gate on clk_core, found by tracing
each gate's clock to its port (run 021 skipped the register port's 18
gates on clk_cfg).

Release 1.2's LEF and pin list equal 1.1's but for their source lines, so a
chip floorplanned on 1.1 takes it unchanged. The mean clk_core arrival is
1.8 to 2.1 ps later than 1.1's, which the integration notes give as a
change.

Release 1.1 is release 1.0's layout with a hold ECO on it that raised hold
to at least +6 ps, as margin for flat timing at the chip level, which can
read a block's inner hold 4 to 6 ps worse than the block alone. Release
1.0 was signed off by run 013 (commit 3245984), and release 1.1 by run 015
and its release run 016 (commit 5841ed1). runs/013-signoff-pass.rst,
runs/015-hold-eco-release.rst and runs/016-release-run.rst are their
records, and section Releases tells how each is rebuilt.

Known weaknesses, none of them a miss:

* Setup at SS has 4.61 ps of room in 1.2, less than 1.1's 8.33 ps, on the
  path from the ingress lane registers to tile 7's multiplier.
* Hold at FF has 7.7 ps of room, 1.7 ps above the 6 ps goal.
* Global route repairs slew on the fitted wire values, which read M2
  capacitance 24% low, so three high-fanout nets came out over the slew
  limit once routed. The post-route stage mends them on the extracted
  wires, but the cause lies at global route.
* The post-route stage's pin access test takes a touch as safe where it
  stands on an access point of any placement class of the master pin,
  because the database gives no instance's own list. Its 57 ps clock bound
  and 10% slew margin were set on 1.2's one layout.
* The wire fit was made on 1.0's routed database and has not been judged on
  1.2 against global route with the kit's values.
* Five mutants survive the port-only testbench. A white-box check of our
  own (`make check-intent`, in CI) binds assertions to the RTL and fails on
  each of them, and each is a sign-off fault. The Gorham-QE verification
  plan, section Surviving mutants, gives the checks.
* The reference model's cycle bound has no lag term, so it reads an
  egress-bound configuration with lags as faster than the engine runs
  (Gorham-QE plan, Cycle count).

Releases
--------

The repository carries no tags, so each release is named here by two
commits: the one whose build inputs made its run, and the one whose
runs/signoff.csv holds that run's figures. Run 013's record does not state
its tool versions, so the table gives the versions installed now as well.

| Release | Build inputs | Figures in runs/signoff.csv | Run | OpenROAD | ORFS | signoff |
|---|---|---|---|---|---|---|
| 1.0 | 3245984 | 070e8e9 | 013 | not recorded (26Q2 installed now) | not recorded (the installed copy states no version) | not recorded (1.6d installed now) |
| 1.1 | 5841ed1 (3245984's inputs for the 1.0 database; the ECO of 3f4e56e, with its own margin at 7 ps and the except entry removed) | 282ef1c | 016 (release run; run 015 gave the same figures) | 26Q2 | no version stated | 1.6d |
| 1.2 | a2fc9af | a7cf4d5 | 021 (release run; run 020 gave the same figures) | 26Q2 | no version stated | 1.6d |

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

Release 1.1 is rebuilt from its build commit 5841ed1, whose runs/signoff.csv
holds run 015's figures for both configurations, which run 016 repeated.
There `make signoff` builds 1.0, signs it off, builds the ECO on it and
signs that off, with every project check on both databases:

    git clone . ../gorham-qe-1.1
    cd ../gorham-qe-1.1
    git checkout 5841ed1
    make signoff THREADS=12 SIGNOFF_JOBS=8
    signoff run signoff/qe_engine.toml --release -j 7 --out build/signoff/release-qe_engine
    signoff run signoff/qe_engine_hold.toml --release -j 7 --out build/signoff/release-qe_engine_hold

Release 1.2 is rebuilt from its build commit a2fc9af, whose runs/signoff.csv
holds run 020's figures, which run 021 repeated:

    git clone . ../gorham-qe-1.2
    cd ../gorham-qe-1.2
    git checkout a2fc9af
    make signoff THREADS=12 SIGNOFF_JOBS=8
    signoff run signoff/qe_engine.toml --release -j 8 --out build/signoff/release-qe_engine

RTL freeze and outline
----------------------

The RTL is frozen at the sources of commit 9a1431c. The outline comes from
the synthesis of run 001 (commit 370ba19): 9,812 um2 of standard cells with
the scan flops swapped in and 9,515 um2 of macros at 52% utilisation give a
core area of 37,167 um2, built as a core of 274.32 x 136.08 um (37,329 um2)
and a 2:1 die of 276.48 x 138.24 um (38,220 um2). The Gorham-QE plan,
section RTL freeze and outline, gives the derivation; a later RTL change needs a reason from a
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
floorplan check, and the post-route stage's clock driver ladder against the
cell library (`make check-clock-ladder`). The floorplan check holds the
placed design and the flow's settings to the floorplan and scan targets,
the scan plan of flow/scan_plan.tcl among them (at most 16 chains, within
10%), and its bad cases, a macro turned and a plan of 17 chains, must fail
it. CI places by wirelength alone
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
(`build/handoff/clock_report_{SS,FF}.txt`), and from 1.2 on the spare-cell
list (`build/handoff/spare_cells.txt`). `make check-views` checks the LEF
and the Liberty port timing against the budgets. doc/integration.rst tells
the chip team how to use them.

eco/ and signoff/qe_engine_hold.toml hold release 1.1's hold ECO. They are
outside the build and CI from 1.2 on, and run at 1.1's build commit
5841ed1 (section Releases), where `make eco` builds the ECO on the final
database into `build/eco/`, `make eco-views` its hand-off views, `make
eco-cells` the flop and macro pins that each of its cells feeds, and `make
eco-picture` its layout with the new cells in black.

`make signoff` rebuilds everything from a clean checkout to GDS and runs
the sign-off command (signoff/qe_engine.toml, with the 6 ps hold goal and a
frozen check of ports, pins, pin order and outline against 1.1's) and the
project's own checks on the flow's final database. It runs outside CI. The
checks include the spare cells (`make check-spares`) and the comparison of
the LEF and pin list with 1.1's in runs/015-handoff/ (`make
check-handoff`). `make wire-rc-fit` and `make wire-rc-compare` fit the wire
values and compare estimates with routed timing on a build's 5_1_grt and
5_route databases. Run 020 built 1.2 on a machine with 15 cores and 47 GB
in 81 minutes to detailed route, 46 minutes for the post-route stage and 6
for the final stage, and `make signoff` then took 27 minutes at 8 jobs.
Run 021, the release run, took 6 hours 7 minutes for the whole `make signoff` on a
machine of the same size that ran the layout stages about 2.2 times slower
(global route 61 minutes, detailed route 72, at a 32.5 GB peak). `make
picture` draws the final layout by cell kind.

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
