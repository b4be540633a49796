include = "signoff/biebrza_dms.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/biebrza_dms/base/1_2_yosys.v"
odb = "build/flow/results/asap7/biebrza_dms/base/7_eco.odb"
gds = "build/flow/results/asap7/biebrza_dms/base/7_eco.gds"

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

# clock ports: the same driver as every other port
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

# scan ports held idle in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "raw_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rgb_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# core outline, fixed at RTL freeze (the integration notes derive it)
[[goal]]
figure = "core_width_um"
min = 291.5
max = 291.7

[[goal]]
figure = "core_height_um"
min = 194.3
max = 194.5
