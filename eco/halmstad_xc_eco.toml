include = ["signoff/halmstad_xc.limits.toml", "signoff/halmstad_xc.shared.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/flow/halmstad_xc_eco/1_synth.v"
odb = "build/flow/halmstad_xc_eco/6_final.odb"
gds = "build/flow/halmstad_xc_eco/6_final.gds"

# saturation of every counter kind, on the counter alone
[[extra_bench]]
top = "xc_event_counter_tb"
files = ["build/eco/source/model/halmstad_xc_model.sv", "build/eco/source/tb/xc_event_counter_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# release 1.2 is made on release 1.1's routed database, before its fill
[frozen]
start = "build/flow/halmstad_xc/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the saturating counters and the new ID are a functional eco on the routed release 1.1 layout: gates are added beside their registers and routed, and no start cell, pin or clock tree cell may move"

# the eco's own targets
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
