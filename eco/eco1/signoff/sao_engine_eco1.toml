# ============================================================================
# sao_engine_eco1.toml  Sign-off of release 1.1, the ECO 1 database
# ============================================================================

include = "signoff/sao_engine.limits.toml"
design  = "build/eco1/sao_engine_eco1.json"
patience = 4

# The patched copy and its build; make eco1 writes both
[vars]
copy  = "build/eco1"
start = "build/flow/results/asap7/sao_engine/base/6_final.odb"

[files]
synth = "$copy/build/flow/results/asap7/sao_engine/base/1_2_yosys.v"
odb   = "$copy/build/flow/results/asap7/sao_engine/base/6_final.odb"
gds   = "$copy/build/flow/results/asap7/sao_engine/base/6_final.gds"

# ---------------------------------------------------------------- the change against 1.0.1
# Every cell of release 1.0.1 stays where it is, but for the gates of the
# old left_ok and up_ok logic that the ECO sweeps (5_eco1_swept.txt), and
# the 14 new flops are new sinks of the tree. The check does not count
# filler cells, so the fillers taken out under new cells
# (5_eco1_fillers.txt) cannot be listed: a name that matches no change
# fails it.
[frozen]
start  = "$start"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_input.queue_cut*", "u_input.bank_cut*", "u_window.win_cut*", "u_stats.component_cut*",
    "u_stats.hand_cut*",
    "_151221_", "_151222_", "_151223_", "_151224_", "hold20423", "hold20424"
]
reason = "ECO 1 removes 6 gates of the old left_ok and up_ok logic (4 gates, 2 hold buffers) that no longer drive anything, and adds 14 flops to the clock tree"

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 1000

# Each cut bit, inverted or dropped, must fail the bench. The copies that
# the check makes leave out built files over 1 MB once the build is large,
# and the patched copy's columns case is one of them.
[[fault]]
patch = "eco/eco1/faults/invert_left_cut.patch"
needs = ["build/eco1/tests/cases/columns/stream.hex"]
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/drop_left_cut.patch"
needs = ["build/eco1/tests/cases/columns/stream.hex"]
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/invert_up_cut.patch"
needs = ["build/eco1/tests/cases/columns/stream.hex"]
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/drop_up_cut.patch"
needs = ["build/eco1/tests/cases/columns/stream.hex"]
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
sdc  = ["$copy/constraints/sao_engine.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["$copy/constraints/sao_engine.sdc"]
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
