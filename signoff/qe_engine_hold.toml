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
# Fill and decap are removed and filled again around the delay cells. The
# placement item does not count fill, so they need no except entry, and one
# that matches no change fails the check.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# hold margin for flat timing at the chip level
[[goal]]
figure = "hold_slack_ns"
min = 0.006
