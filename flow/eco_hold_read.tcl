# =============================================================================
# eco_hold_read.tcl  ECO timing reading, one corner a session
# =============================================================================

# ECO_READ_DB and ECO_READ_SPEF name the database and its extraction in the
# results folder, ECO_READ_CORNER is fast, slow or both, ECO_READ_MODE the
# SDC mode, and ECO_READ_TABLE the table written. A fast session lists hold
# and a slow one setup. With both, the session is loaded as eco.tcl loads
# it, and lists hold at fast and setup at slow.

set corner $::env(ECO_READ_CORNER)
set mode   $::env(ECO_READ_MODE)
set table  $::env(ECO_READ_TABLE)
set db     $::env(RESULTS_DIR)/$::env(ECO_READ_DB)
set spef   $::env(RESULTS_DIR)/$::env(ECO_READ_SPEF)
if {$corner ni {fast slow both}} { error "eco_hold_read: ECO_READ_CORNER must be fast, slow or both, not $corner" }
if {$mode ni {func flow}} { error "eco_hold_read: ECO_READ_MODE must be func or flow, not $mode" }
file delete $table
set start [clock seconds]

# Endpoints are listed up to these slacks. An endpoint under the hold target
# needs its setup at SS against the room for a delay cell, so the setup
# list must reach well past that room.
set hold_list_ps  30.0
set setup_list_ps 250.0
set port_list_ps  30.0

# ----------------------------------------------------------------------------- session
# One corner is read in the sign-off's order: libraries, layout, parasitics,
# constraints, and the parasitics again, because the constraints' port loads
# reach a net's reduced model only when it is read after them. The port
# references of at_mean_arrival are then taken at this corner alone.
set ::env(SDC_MODE) $mode
if {$corner eq "both"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(ECO_READ_DB) 5_route.sdc
    set ::clock_tree_built 1
    read_sdc $::env(SAO_SDC_FILE)
    foreach name {slow fast} { read_spef -corner $name $spef }
    set hold_corner  fast
    set setup_corner slow
} else {
    set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
    foreach library $libraries { read_liberty $library }
    read_db $db
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SAO_SDC_FILE)
    foreach clock [all_clocks] { set_propagated_clock $clock }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $spef
    set hold_corner  [expr {$corner eq "fast" ? "fast" : ""}]
    set setup_corner [expr {$corner eq "slow" ? "slow" : ""}]
}

# clk and fab_clk have no common period, which every path search reports
suppress_message STA 1010

# ----------------------------------------------------------------------------- names
# Pins as the database names them, so that the edit can find them
proc pin_name {pin} {
    if {[$pin is_top_level_port]} { return "port:[get_full_name $pin]" }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc corner_args {corner} {
    return [expr {$corner eq "" || $::corner ne "both" ? {} : [list -corner $corner]}]
}

proc ps {value} {
    return [format %.2f $value]
}

set out [open $table.part w]
puts $out [join [list reading $corner $mode $::env(ECO_READ_DB) $::env(ECO_READ_SPEF)] \t]

# ----------------------------------------------------------------------------- references
# The registers that at_mean_arrival chose for the port delays
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        puts $out [join [list reference $clock $label] \t]
    }
}

# ----------------------------------------------------------------------------- endpoints
set counts {}
foreach {side check list_ps corner_name} [list min hold $hold_list_ps $hold_corner max setup $setup_list_ps $setup_corner] {
    if {$corner ne "both" && $corner_name eq ""} continue
    set worst ""
    set count 0
    foreach path [find_timing_paths -path_delay $side {*}[corner_args $corner_name] -slack_max $list_ps \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set name [pin_name [get_property $path endpoint]]
        puts $out [join [list $check $name [ps $slack] [pin_name [get_property $path startpoint]]] \t]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr count
    }
    puts $out [join [list worst_$check [expr {$worst eq "" ? "none" : [ps $worst]}] $count $list_ps] \t]
}

# ----------------------------------------------------------------------------- port paths
foreach {side check corner_name} [list min hold $hold_corner max setup $setup_corner] {
    if {$corner ne "both" && $corner_name eq ""} continue
    set count 0
    foreach direction {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
        foreach path [find_timing_paths $direction $ports -path_delay $side {*}[corner_args $corner_name] \
                -slack_max $port_list_ps -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            puts $out [join [list port_$check [pin_name [get_property $path startpoint]] \
                [pin_name [get_property $path endpoint]] [ps [get_property $path slack]]] \t]
            incr count
        }
    }
    puts $out [join [list ports_$check $count $port_list_ps] \t]
}

puts $out [join [list end [expr {[clock seconds] - $start}]] \t]
close $out
file rename -force $table.part $table
