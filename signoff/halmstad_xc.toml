include = "signoff/halmstad_xc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/halmstad_xc/1_synth.v"
odb = "build/flow/halmstad_xc/6_final.odb"
gds = "build/flow/halmstad_xc/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
