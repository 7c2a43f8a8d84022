# ============================================================================
# sao_engine.toml  Sign-off configuration of the SAO engine
# ============================================================================

include = "signoff/sao_engine.limits.toml"
design  = "design.json"
patience = 4

# The flow variant and stage under judgement; make signoff uses the defaults
[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/sao_engine/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/sao_engine/$variant/$stage.odb"
gds   = "build/flow/results/asap7/sao_engine/$variant/$stage.gds"

# ---------------------------------------------------------------- drop-in views
# The chip takes this release in place of release 1.1, so the LEF abstract
# must equal 1.1's
[[rebuilt]]
committed = "views/release_1.1/sao_engine.lef"
built     = "build/handoff/sao_engine.lef"

# ---------------------------------------------------------------- faults
# Each cut bit of the header beat, dropped at its capture or inverted at the
# merge, must fail the bench. So must drop_valid kept through a core reset,
# and a hold group 32 groups early
[[fault]]
patch = "tests/faults/drop_left_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_up_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/invert_left_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/invert_up_cut.patch"
fails = "bench"

# A core reset must discard a dropped CTU's decision in flight, and the beat
# that completes a CTU must wait for the hold group of its pass
[[fault]]
patch = "tests/faults/drop_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_hold_group.patch"
fails = "bench"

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

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is synchronized by two flops into clk and into fab_clk"

[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
to     = ["u_ahb.hreadyout", "u_ahb.hresp"]
reason = "the AHB-Lite response registers take the fabric reset pin itself as a synchronous reset, so that they show hreadyout 1 and hresp 0 from the first edge that samples it low; the release is synchronous to fab_clk and timed, and a fall that meets an edge can leave them unsettled for that edge only, while the master is in reset"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
reason = "the fabric reset pin is asserted asynchronously and reaches the AHB-Lite slave only through a two-flop synchronizer in fab_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge between the AHB-Lite slave and the register file"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata", "u_regs.resp_rdata", "u_regs.resp_error"]
reason = "request and response words are held stable while the synchronized handshake that qualifies them is high"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = [
            "ec_data[7]", "ec_data[15]", "ec_data[21]", "ec_data[115]", "ec_data[116]",
            "ec_data[117]", "ec_data[118]", "ec_data[119]", "ec_data[120]", "ec_data[121]",
            "ec_data[122]", "ec_data[123]", "ec_data[124]", "ec_data[125]", "ec_data[126]",
            "ec_data[127]", "sf_data[7]", "sf_data[15]", "sf_data[16]", "sf_data[17]",
            "sf_data[19]", "sf_data[20]", "sf_data[21]", "sf_data[115]", "sf_data[116]",
            "sf_data[117]", "sf_data[118]", "sf_data[119]", "sf_data[120]", "sf_data[121]",
            "sf_data[122]", "sf_data[123]", "sf_data[124]", "sf_data[125]", "sf_data[126]",
            "sf_data[127]"
]
reason = "reserved bits of the link formats are defined as 0, and the SAO filter link carries no merge flags or enables"

[[allow]]
what   = "unread_input"
names  = [
            "htrans[0]", "smp_data[160]", "smp_data[161]", "smp_data[162]", "smp_data[163]",
            "smp_data[164]", "smp_data[165]", "smp_data[166]", "smp_data[167]", "smp_data[168]",
            "smp_data[169]", "smp_data[170]", "smp_data[171]", "smp_data[172]", "smp_data[173]",
            "smp_data[174]"
]
reason = "smp_data[174:160] is unused in every beat, and htrans[0] only tells SEQ from NONSEQ, which the slave treats alike"
