include = ["signoff/halmstad_xc.limits.toml", "signoff/halmstad_xc.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/halmstad_xc/1_synth.v"
odb = "build/flow/halmstad_xc/6_final.odb"
gds = "build/flow/halmstad_xc/6_final.gds"


# saturation of every counter kind, on the counter alone
[[extra_bench]]
top = "xc_event_counter_tb"
files = ["model/halmstad_xc_model.sv", "tb/xc_event_counter_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
