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
