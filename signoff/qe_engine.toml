include = ["signoff/qe_engine.limits.toml", "signoff/qe_engine.common.toml"]
design = "design.json"

# flat block of about 50,000 cells: tools get three times the stock time-outs
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The chip's view of the engine is that of release 1.1: its die, rows, pins
# and macros, written by scripts/outline_def.tcl.
[frozen]
start = "runs/015-handoff/qe_engine_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]

# hold margin for flat timing at the chip level
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# white-box checks (make check-intent), each failing on a mutant that survives the bench
[[fault]]
name = "mutant_1_core_ready_without_link"
patch = "tests/faults/core_ready_without_link.patch"
command = "make check-intent"
says = "INTENT FAIL core_ready_without_link"

[[fault]]
name = "mutant_18_schedule_clock_falling_edge"
patch = "tests/faults/schedule_clock_falling_edge.patch"
command = "make check-intent"
says = "INTENT FAIL macro_clock_off_edge"

[[fault]]
name = "mutant_31_tile_read_without_issue"
patch = "tests/faults/tile_read_without_issue.patch"
command = "make check-intent"
says = "INTENT FAIL regfile_read_without_issue"

[[fault]]
name = "mutant_90_batches_bit_23_stuck"
patch = "tests/faults/batches_bit_23_stuck.patch"
command = "make check-intent"
says = "INTENT FAIL batches_step_not_one"

[[fault]]
name = "mutant_102_tile_clock_always_on"
patch = "tests/faults/tile_clock_always_on.patch"
command = "make check-intent"
says = "INTENT FAIL tile_clock_without_work"

[[fault]]
name = "tile_clock_misses_issue"
patch = "tests/faults/tile_clock_misses_issue.patch"
command = "make check-intent"
says = "INTENT FAIL tile_clock_stopped_with_work"
