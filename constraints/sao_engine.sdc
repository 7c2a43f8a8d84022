# =============================================================================
# sao_engine.sdc  Timing constraints by mode, in ps and fF
# =============================================================================

# =============================================================================
# Mode
# =============================================================================

# func and shift are the sign-off modes, flow the place-and-route view
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} elseif {[info exists ::SDC_MODE]} {
    set sdc_mode $::SDC_MODE
} else {
    error "sao_engine.sdc: SDC_MODE is not set (func, shift or flow)"
}
if {$sdc_mode ni {func shift flow}} {
    error "sao_engine.sdc: unknown SDC_MODE '$sdc_mode'"
}

# =============================================================================
# Clocks
# =============================================================================

if {$sdc_mode eq "shift"} {
    set clk_period     10000
    set fab_clk_period 10000
} else {
    set clk_period     941
    set fab_clk_period 2000
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name fab_clk -period $fab_clk_period [get_ports fab_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Test controls
# =============================================================================

if {$sdc_mode eq "func"} {
    # Functional mode: scan enable low, so every register loads its D input
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
}

if {$sdc_mode eq "shift"} {
    # Shift mode: every register loads its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets deasserted for the whole of scan shift.
    # With scan_en high every reset is synchronous and loses to the scan
    # input, so neither can act and their paths in this mode are not real.
    set_case_analysis 1 [get_ports rst_n]
    # Held deasserted by the tester (see above)
    set_case_analysis 1 [get_ports fab_rst_n]
}

# =============================================================================
# Electrical environment
# =============================================================================

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Port budgets against the mean clock arrival
# =============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# ------------------------------------------------------------- sample stream
set smp_inputs  [get_ports {smp_valid smp_data[*]}]
set smp_outputs [get_ports smp_ready]
set_input_delay  {*}$core -max 330 $smp_inputs
set_input_delay  {*}$core -min 0   $smp_inputs
set_output_delay {*}$core -max 330 $smp_outputs
set_output_delay {*}$core -min 0   $smp_outputs

# ------------------------------------------------------------- SAO filter link
set sf_inputs  [get_ports sf_ready]
set sf_outputs [get_ports {sf_valid sf_data[*]}]
set_input_delay  {*}$core -max 380 $sf_inputs
set_input_delay  {*}$core -min 0   $sf_inputs
set_output_delay {*}$core -max 380 $sf_outputs
set_output_delay {*}$core -min 0   $sf_outputs

# ------------------------------------------------------------- entropy coder link
set ec_inputs  [get_ports ec_ready]
set ec_outputs [get_ports {ec_valid ec_data[*]}]
set_input_delay  {*}$core -max 518 $ec_inputs
set_input_delay  {*}$core -min 0   $ec_inputs
set_output_delay {*}$core -max 518 $ec_outputs
set_output_delay {*}$core -min 0   $ec_outputs

# ------------------------------------------------------------- AHB-Lite slave
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ------------------------------------------------------------- scan
# Chain 0 holds the fab_clk registers, chains 1 to 7 the clk registers
set scan_inputs_core  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs_core [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core   -max 2000 $scan_inputs_core
set_input_delay  {*}$core   -min 0    $scan_inputs_core
set_output_delay {*}$core   -max 2000 $scan_outputs_core
set_output_delay {*}$core   -min 0    $scan_outputs_core
set_input_delay  {*}$fabric -max 2000 [get_ports {scan_in[0]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[0]}]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max 2000 $test_inputs
set_input_delay  {*}$core -min 0    $test_inputs

# ------------------------------------------------------------- resets
# Held by case analysis in shift mode
if {$sdc_mode ne "shift"} {
    set_input_delay {*}$core   -max 0 [get_ports rst_n]
    set_input_delay {*}$core   -min 0 [get_ports rst_n]
    set_input_delay {*}$fabric -max 0 [get_ports fab_rst_n]
    set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]
}

# =============================================================================
# Exceptions
# =============================================================================

if {$sdc_mode ne "shift"} {
    # rst_n is asserted and released asynchronously and reaches the
    # registers through a two-flop synchronizer in each clock, so it is
    # bounded to one core period.
    set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
    # Functional reset has no hold check (see above)
    set_false_path -hold -from [get_ports rst_n]
    # fab_rst_n is asserted asynchronously and released synchronously to
    # fab_clk. It reaches the slave through a two-flop synchronizer in
    # fab_clk and, as their synchronous reset, the hreadyout and hresp
    # registers, so it takes the same bound
    set_max_delay 941 -ignore_clock_latency -from [get_ports fab_rst_n]
    # Asynchronous assertion has no hold check (see above)
    set_false_path -hold -from [get_ports fab_rst_n]
}

# clk and fab_clk are asynchronous. Control crosses through two-flop
# synchronizers and the request data is held stable by the four-phase
# handshake, so every crossing is bounded to one core period and has no
# hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

if {$sdc_mode ne "shift"} {
    # Scan data moves only at the 100 MHz shift rate, which the shift mode
    # times. At the functional clocks the scan ports keep their hold check.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # Scan data moves only at the shift rate (see above)
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

if {$sdc_mode eq "flow"} {
    # scan_en and test_mode change only between test phases, which the
    # sign-off modes hold by case analysis. The flow keeps scan_en free so
    # that shift paths get hold repair, and times only its hold.
    set_false_path -setup -from [get_ports scan_en]
    # test_mode is held low because it routes rst_n past the synchronizers
    # to every register, a shift-mode path that the functional reset bound
    # would otherwise drive repair on
    set_case_analysis 0 [get_ports test_mode]
}
