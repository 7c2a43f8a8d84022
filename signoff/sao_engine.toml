# ============================================================================
# sao_engine.toml  Sign-off configuration of the SAO engine
# ============================================================================

include = "signoff/sao_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sao_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sao_engine/base/6_final.odb"
gds   = "build/flow/results/asap7/sao_engine/base/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sao_engine.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sao_engine.sdc"]
vars = { SDC_MODE = "shift" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
