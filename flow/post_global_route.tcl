# =============================================================================
# post_global_route.tcl  Clock leaves, port buffers and repair before routing
# =============================================================================

namespace eval sao {}
source $::env(SAO_ROOT)/flow/port_buffers.tcl
source $::env(SAO_ROOT)/flow/clock_leaves.tcl
source $::env(SAO_ROOT)/flow/port_skew.tcl

# ----------------------------------------------------------------------------- leaves and ports
# Global-route parasitics show the leaf wires on their layers, which the
# tree builder's M5 estimate does not
estimate_parasitics -global_routing
set slow_leaves [sao::slow_clock_leaves 50]

global_route -start_incremental
sao::buffer_bare_ports
sao::split_clock_leaves $slow_leaves
detailed_placement

# The edits went round the estimator, which stops the router's update with
# EST-0104 until the parasitics are estimated again
estimate_parasitics -placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaves.rpt

# ----------------------------------------------------------------------------- port chains
# The sample-port chains were aimed from placement estimates, and the
# shortest chain from a west-edge tap still comes early. A chain whose
# registers read more than SAO_GRT_PORT_SKEW ahead of the mean here gets
# one more stage a round, as the extraction read these chains up to 18 ps
# faster than this estimate on the port-register hold paths (run 7).
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set changed [sao::port_skew_repair $::env(SAO_GRT_PORT_SKEW)]
    detailed_placement
    estimate_parasitics -placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports_$round.rpt
    if {![llength $changed]} break
}

# ----------------------------------------------------------------------------- setup
# A leaf buffer moves its registers' clock by one stage. In run 6 that came
# after the stage's setup repair and cost the worst path 31 ps, so setup is
# repaired again here, with the stage's margin.
estimate_parasitics -global_routing
repair_timing_helper -setup

# ----------------------------------------------------------------------------- slew
# Run 6's extraction read up to 27% more slew than this estimate on its 13
# misses at SS: long nets into u_input, and delay cells that legalization
# had put 36 um from their SRAM inputs. The repair keeps 25% of the Liberty
# limit (320 ps) in hand, and runs again after legalization, which moves
# the new buffers too.
set slew_margin 25
set cap_margin  20
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
}

# ----------------------------------------------------------------------------- hold
# Hold comes last, as the slew repair speeds paths up. A second round of
# slew and hold repair after this one left the incremental global route
# in its congestion loop for over 20 minutes (run 6 copy), so the delay
# cells that land on long nets are left to the ECO.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------- report
# The stage's figures, as detailed routing will start from them
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
