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

# ---------------------------------------------------------------- ports the limits leave open
# The fabric reset is released in step with fab_clk, as HRESETn is, and is
# timed with the AHB-Lite budget.
[[timing.port]]
name     = "fab_rst_n"
modes    = ["func"]
input_ns = [0.0, 1.0]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "fab_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "scan_out*"
modes   = ["func"]
load_ff = 4

# In scan shift the functional ports keep their functional budgets against
# the 10 ns test clocks.
[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "sf_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name     = "fab_rst_n"
modes    = ["shift"]
input_ns = [0.0, 1.0]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4

[[timing.port]]
name   = "scan_in*"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_L"
