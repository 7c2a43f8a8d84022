# =============================================================================
# check_liberty.tcl  Port slack of the timing model
# =============================================================================

# Run in sta by check_liberty.py, with the model in a wrapper that passes
# every port straight through. The constraints are those of the flat run,
# with the sign-off derates, and the model is used as the integration notes
# say.

foreach lib $::env(CHECK_LIBERTY) { read_liberty $lib }
read_verilog $::env(CHECK_WRAPPER)
link_design handoff_top
read_sdc $::env(CHECK_MODEL_SDC)
read_sdc $::env(CHECK_PORT_DELAYS)

# The model's arcs carry the derates already
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late  1.0 [get_cells u_block]

# A driver at every input, the clocks too, as the chip would put there
if {$::env(CHECK_DRIVING_CELL) ne ""} {
    set_driving_cell -lib_cell $::env(CHECK_DRIVING_CELL) -pin Y [all_inputs]
}

# A port without a timed path can read INF as a whole, or 0 on every edge.
# The second case is settled by a path search.
proc port_slacks {port} {
    set values {}
    foreach side {max min} {
        set whole [get_property $port slack_$side]
        foreach edge {rise fall} {
            set slack [expr {[string match -nocase *inf* $whole] ? "INF" : [get_property $port slack_${side}_$edge]}]
            lappend values [expr {[string match -nocase *inf* $slack] ? "INF" : $slack}]
        }
    }
    set zero [lmap value $values { expr {$value eq "INF" ? "INF" : $value == 0} }]
    if {"0" ni $zero && "1" in $zero} {
        set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $end $port -path_delay min_max]]} {
            set values {INF INF INF INF}
        }
    }
    return $values
}

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
set slacks {}
foreach port $ports { dict set slacks $port [port_slacks [get_ports $port]] }

set table [open $::env(CHECK_OUTPUT) w]
puts $table [join {port direction ocv_max_rise ocv_max_fall ocv_min_rise ocv_min_fall} \t]
foreach port $ports {
    puts $table [join [list $port [get_property [get_ports $port] direction] {*}[dict get $slacks $port]] \t]
}
close $table
