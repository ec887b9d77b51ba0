Gorham-QE
=========

Gorham-QE is one expression-evaluation engine of an analytics query
accelerator. The host compiles a filter or projection into a static schedule
of up to 64 steps. The engine takes column batches of 128 rows on a 256-bit
AXI4-Stream, evaluates the schedule on eight typed ALUs (five integer, two
logic, one multiply), and sends result columns and a per-row selection bitmap
out on a second 256-bit stream. It is built flat in ASAP7 at 1.1 GHz
(909 ps), with 21 SRAM macros and about 65,000 standard cells.

![Final layout of release 1.1 (runs 015 and 016, equal) by cell kind (logic green, flops blue, clock cells red, hold buffers orange, the hold ECO's delay cells black, macros grey): ingress buffers at the south-west, schedule SRAM on the north edge, register-file pairs on both long edges, egress buffers at the east. Release 1.0's layout (run 013) is runs/013-layout.png](runs/015-eco-layout.png)

Targets and results
-------------------

Release 1.1 is release 1.0's layout with a hold ECO on it: 253 delay cells
added, nothing else moved, and the changed nets routed again. Release 1.0's
figures are from run 013 (commit 3245984), which runs 014, 015 and 016
rebuilt exactly. Release 1.1's are from run 015 (the build inputs of
3f4e56e, on the ECO's database), which the release run 016 (commit
5841ed1) repeated exactly. Timing that passes through a macro rests on the kit's
typical-only SRAM views and is an estimate, as are power and IR drop.

| Target (from the requirements) | Limit | 1.0, run 013 | 1.1, runs 015 and 016 | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 909 ps, WNS >= 0 | setup slack +8.67 ps at SS (+134.9 ps at TT, +189.8 ps at FF) on extracted parasitics | +8.33 ps at SS (+133.4 ps at TT, +189.1 ps at FF) | `signoff` slack |
| Hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | +5.0 ps at SS, +5.6 ps at TT (both at an ingress validity flop), +1.3 ps at FF (at a schedule SRAM data input, an estimate), in both modes | +15.0 ps at SS, +13.3 ps at TT (an ingress validity flop), +7.4 ps at FF (an ingress buffer data input, an estimate), in both modes | `signoff` slack |
| Hold margin for flat chip timing (1.1 only) | at least +6 ps, every corner and mode | not set | +7.4 ps, met | `signoff` goals (qe_engine_hold) |
| Throughput, 16-node tree, 128-row batch | at most 160 cycles | 135 cycles (`bench_batch_cycles`) | 135 cycles | `signoff` bench, workload run |
| Egress-bound batch, three result columns | bound 194 (for `LAGS` = 0), goal at most 213 | 199 cycles | 199 cycles | `signoff` bench and goals |
| Ingress input delay | 365 ps | in the SDC from the mean arrival; `sdc` check passes; the Liberty views leave 108.6 ps or more of setup room at every input at SS | as 1.0; 108.5 ps of setup room | `signoff` sdc, `make check-liberty` |
| Egress output delay | 455 ps | as above; `out_tready` at 455 ps and `in_tready` at 365 ps, both in the locked limits | as 1.0 | `signoff` sdc |
| Register port input and output delay | 45% of 4 ns | as above | as 1.0 | `signoff` sdc |
| Starting utilisation | 52% | 52.15% at the floorplan; 55.31% at the end | 52.15% at the floorplan; 55.36% at the end | `scripts/utilisation.tcl`, `signoff` size |
| Outline | 2:1, long east-west | 276.48 x 138.24 um die (38,220.6 um2), fixed in the floorplan | unchanged (`signoff` frozen) | `scripts/utilisation.tcl`, `scripts/check_floorplan.tcl`, `signoff` goals |
| SLVT share | at most 35% of cells | 2.5% (1,910 of 76,042 cells) | 2.5% (1,910 of 76,295 cells) | `scripts/vt_share.tcl` |
| Clock insertion delay, corner pin to every flop and macro clock pin | at most 350 ps | 318.3 ps at SS, 202.7 ps at FF | 318.3 ps at SS, 202.7 ps at FF | `scripts/clock_report.tcl`, final database with its parasitics |
| Clock skew, macro pins included | at most 80 ps | 43.7 ps at SS, 28.7 ps at FF (the sign-off command's own figure: 45.6 ps) | 43.3 ps at SS, 28.7 ps at FF (sign-off: 45.6 ps) | as above |
| Hold buffers | at most 10% of cell area | 5.12% (7,714 cells, 562.4 um2), read again in run 015 with the flow's port delay cells counted | 5.28% (7,967 cells, 580.8 um2) | `scripts/hold_buffers.tcl` |
| Static IR drop | at most 3% a rail | 2.31% (16.2 mV) at the register files (estimate, at the power of the row below) | 2.31% (16.2 mV) | `signoff` ir |
| Slew | 320 ps (Liberty) | met at every corner in both modes | met | `signoff` electrical |
| Clock slew | 60 ps at TT | 55.0 ps | 55.0 ps | `signoff` clocks |
| Scan | at most 16 chains, within 10% | 16 chains of 817 to 818 flops; shift simulation passes through all 16 on the final netlist (1,652 cycles) | the same on the ECO's netlist | `scripts/scan_chains.tcl`, `scripts/scan_shift.sh` |
| Four-state reset | no control output unknown | 688 samples, none unknown | the same (RTL) | `scripts/reset_xcheck.sh` |
| Mutants, coverage | 85% and 70% caught; 90% lines and branches | 90% and 90%; 98.9% lines, 98.7% branches | the same (RTL) | `signoff` mutants and coverage |
| Power at TT (estimate) | none set | 152.9 mW. The macros take 125.7 mW, which is 83.7 mW from their abstract models and 42.0 mW of the plan's full-load figures that the sign-off configuration adds to them. The rest of the engine takes 27.2 mW, 10.2 mW of it clock power | 152.9 mW, split as in 1.0 | `signoff` power |

Status
------

Release 1.0 is signed off, built from commit 3245984. Run 013, one `make
signoff` from a clean checkout of that commit with an empty build folder at
12 threads, gave `SIGNOFF PASS qe_engine: 28 passed`, every project check
passed, and `--release` passed on the same build. Runs 014 and 015 rebuilt
its database on new machines with every stage's figures equal to run 013's,
and signed it off again with the faults check passing 6 of 6 (run 015:
`SIGNOFF PASS qe_engine: 29 passed`).

Release 1.1 raises hold to at least +6 ps at SS, TT and FF in both modes,
as margin for flat timing at the chip level, which can read a block's inner
hold 4 to 6 ps worse than the block alone. The hold ECO (`make eco`, scripts in eco/)
starts from 1.0's final database and SPEF, repairs hold to 9 ps in both
modes, gives the endpoints that repair_timing leaves a delay cell of their
own, places the 253 new cells with every other cell locked, and routes only
the changed nets. In run 015 it held +7.40 ps at FF, and sign-off gave

    SIGNOFF PASS qe_engine_hold: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

with the frozen check (253 cells added, none removed, resized or moved,
579 nets rerouted) and the 6 ps goal on `hold_slack_ns` passing. Every
project check passed on the ECO's database. `--release` then passed for
both configurations on that build (`SIGNOFF PASS qe_engine: 30 passed` and
`SIGNOFF PASS qe_engine_hold: 30 passed`, the record check among them).
runs/015-hold-eco-release.rst is the record, and runs/014-hold-eco.rst the
record of the ECO's first attempts and of where 1.0's hold went between
global route and the routed database.

Run 016 is the release run of 1.1: one `make signoff THREADS=12
SIGNOFF_JOBS=8` from a clean checkout of 5841ed1 with an empty build
folder. It rebuilt 1.0 and the ECO with every stage's figures equal to run
015's, and gave `SIGNOFF PASS qe_engine: 30 passed` (faults 6 of 6) and
`SIGNOFF PASS qe_engine_hold: 30 passed` (frozen, the hold goal and the
record check among them), with every project check passing on both
databases. `--release` then passed for both configurations on that build.
Its netlists, DEF files, Liberty, SDC and LEF views, pin lists and clock
reports equal run 015's byte for byte, and its SPEF files differ only in
their date line. runs/016-release-run.rst is the record.

Known weaknesses, none of them a miss:

* In 1.0, hold at FF is +1.3 ps at a schedule SRAM input, on typical-only
  macro views. Release 1.1 raises the worst hold to +7.4 ps at FF, at an
  ingress buffer data input, which rests on the same views.
* Setup at SS has 8.67 ps of room in 1.0 and 8.33 ps in 1.1, on the
  multiplier operand select of tile 7.
* The ECO's first routing round stops on DRT-1231 at the scan enable pin of
  `g_tile[3].u_tile.register_a[15]`, a flop whose net the ECO does not
  touch, in runs 014, 015 and 016 alike. eco/route.sh routes that net again in a
  second round, which ends with no marker, and the first round costs 9
  minutes. Run 020 traced the same stop on 1.2 to wires that touch an
  SDFHx pin's M2 shapes away from its access points; eco/ was not changed
  for it.
* Our ECO timing extracts with one set of rules for every corner and read
  0.8 ps more hold than sign-off at TT (run 015). eco/final.tcl keeps 1 ps
  above the 6 ps target for it.
* Until run 015, scripts/hold_buffers.tcl left out the BUFx2 delay cells
  that the flow places at ports (`port_hold_*`), so run 013 read 5.06%
  where 5.12% is right. The check now names them and the ECO's cells.
* Five mutants survive the port-only testbench. A white-box check of our
  own (`make check-intent`, in CI) binds assertions to the RTL and fails on
  each of them, and each is a sign-off fault. The Gorham-QE verification
  plan, section Surviving mutants, gives the checks.

Release 1.2 is under way and not released. It is a new layout at 1.1's
outline, pins and macro placement, in which the flow makes the hold margin
itself, with spare cells for later metal-only fixes. The flow at this commit
builds it: a spares stage after scan stitching (flow/spares.tcl), hold and
setup repair at global route in both modes at SS, TT and FF, signal wire
values fitted to this block's extraction (flow/wire_rc.tcl), and one
post-route repair stage on the extracted wires (flow/post_route.sh), which
replaces flow/eco.tcl, eco_route.tcl and eco_swap.tcl. The step that reads
the SDC on the wires is one procedure in flow/setup.tcl. Run 017 rebuilt
1.0's routed database for the fit. At the 20 endpoints of each corner that
are worst once routed, hold lost 7 to 10 ps on average from global route
(up to 27.6 ps) with the kit's wire values and 6 to 8 ps with the fit, and
the fit read setup 13 to 21 ps too well, so global route now repairs setup
to 20 ps and hold to 11 ps. Run 018, the first 1.2 build, reached the hold
repair of global route and stopped at the shift SDC on a fault now fixed.
Run 019 built 1.2 through detailed route, but all three routing rounds of
its post-route stage stopped on DRT-1231 at scan pins of flops that the
repair did not touch. Run 020 (runs/020-release-1.2-signoff.rst) found the
cause: the SDFHx flops' D, SE and SI pins carry M2 shapes, and detailed
route leaves some nets touching them away from any access point, at the
edge of a routing window; a round on a routed database then takes the pin
into a window that holds none of its access points. The stage's pin access
session (flow/post_access.tcl) now unroutes such nets (61 on 1.2) before
the round, which then ran once, clean, in 23 minutes. Its first sign-off
failed on slew at three high-fanout nets and on clock slew at TT (61.85 ps
at one cloned clock gate), so the post-route stage now repairs slew and
capacitance on the extracted wires and upsizes clock drivers over 57 ps at
TT. On that build (the scripts of d767f4b; figures recorded in
runs/signoff.csv at a7cf4d5) `make signoff` gave `SIGNOFF PASS qe_engine: 30 passed`,
with hold +16.8, +14.9 and +7.7 ps at SS, TT and FF in both modes (the
6 ps goal met), setup +4.61 ps at SS (below 1.1's +8.33 ps, on an ingress
lane to tile 7's multiplier), clock slew 48.7 ps at TT, hold cells 5.70%
and every project check passing, the LEF and pin list equal to 1.1's.
runs/signoff.csv holds those figures. The mean clk_core arrival is 1.8 to
2.1 ps later than 1.1's, which the integration notes give as a change.
That build was made in steps in one build folder, not by one `make signoff`
from a clean checkout, and `--release` has not run on it, so 1.2 is not
released yet, and none of its figures stands in the table above.

eco/ and signoff/qe_engine_hold.toml stay at this commit, although they no
longer build a release here (at this commit `make eco` would start from
1.2's database). They go once 1.2 has passed its release bars, and until
then 1.1 is rebuilt from its own build commit, as below.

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
project's own checks on the flow's final database. It runs outside CI, and
up to release 1.1 it built the ECO as well. The checks now include
the spare cells (`make check-spares`) and the comparison of the LEF and pin
list with 1.1's in runs/015-handoff/ (`make check-handoff`). `make
wire-rc-fit` and `make wire-rc-compare` fit the wire values and compare
estimates with routed timing on a build's 5_1_grt and 5_route databases. At 12 threads run
013 took 3 hours 58 minutes from an empty build folder. Run 015, on a
faster machine, took 93 minutes to the final database (global placement 11
minutes, global route with its repair 28, detailed route 34 at a 32 GB
peak), 45 minutes for the ECO (its routing rounds 9 and 18 minutes at a
32 GB peak), and about 20 minutes for each sign-off at 8 jobs. Run 016,
the release run on the same machine, took 3 hours 29 minutes for the whole
`make signoff`, and its two release runs 25 minutes side by side. `make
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
