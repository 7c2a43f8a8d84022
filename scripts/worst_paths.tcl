# =============================================================================
# worst_paths.tcl  Worst setup paths by unit at the slow corner
# =============================================================================

# Run in openroad through the flow's environment. CHECK_ODB names the
# database (default: the detailed placement), SDC_MODE the mode.

source $::env(SCRIPTS_DIR)/util.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set count    [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]
set report_file $::env(REPORTS_DIR)/worst_paths_$::env(SDC_MODE).txt
file delete -force $report_file

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc $::env(SAO_SDC_FILE)
estimate_parasitics -placement

proc unit {name} {
    if {[regexp {^(g_lane\\?\[\d+\\?\]\.u_lane|u_[a-z_]+)} $name -> prefix]} { return $prefix }
    return "(top)"
}

set report [open $report_file w]
puts $report "database $odb_file, mode $::env(SDC_MODE), corner slow"
puts $report "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "violating_endpoints [sta::endpoint_violation_count max]"
puts $report ""
puts $report [format "%8s  %-28s %-28s  %s" slack_ps from_unit to_unit "startpoint -> endpoint"]

set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -corner slow]
foreach path $ends {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%8.1f  %-28s %-28s  %s -> %s" [get_property $path slack] \
        [unit $start] [unit $end] $start $end]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} \
    -format full_clock_expanded >> $report_file
puts "worst_paths: $report_file"
