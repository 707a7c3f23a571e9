include = "signoff/ditso_rgbir.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ditso_rgbir/synth.v"
odb = "build/flow/ditso_rgbir/placed.odb"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ditso_rgbir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ditso_rgbir.sdc"]

# Drivers and loads that the specification states for every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets in shift mode, where the locked budgets do not apply
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.0]
