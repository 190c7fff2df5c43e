include = ["signoff/galley_me.limits.toml", "signoff/galley_me_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/galley_me.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/galley_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galley_me_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
