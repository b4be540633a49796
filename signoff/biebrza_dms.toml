include = "signoff/biebrza_dms.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/biebrza_dms/base/1_2_yosys.v"
odb = "build/flow/results/asap7/biebrza_dms/base/6_final.odb"
gds = "build/flow/results/asap7/biebrza_dms/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# our own models: the kit's OR their writes
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_pix_in*", "scan_pix_out*", "scan_fab_in", "scan_fab_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
