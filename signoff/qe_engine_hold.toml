include = ["signoff/qe_engine.limits.toml", "signoff/qe_engine.common.toml"]
design = "design.json"

# flat block of about 50,000 cells: tools get three times the stock time-outs
patience = 3

# the hold ECO's layout (make eco), on the netlist that the flow synthesised
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Hold is repaired on the flow's final layout and nothing else may move.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "fill and decap cells (FILLER_*) are removed so that the delay cells can be placed, and the gaps are filled again"

# hold margin for flat timing at the chip level
[[goal]]
figure = "hold_slack_ns"
min = 0.006
