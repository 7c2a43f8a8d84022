# =============================================================================
# ready_paths.tcl  Paths from the output links' ready inputs
# =============================================================================

# Run in openroad through the flow's environment on the final database with
# its parasitics. Lists every register that a ready input reaches, with the
# setup slack at the slow corner, the hold slack at the fast corner, the
# wire length along the path and the buffers and delay cells on it.

set odb_file  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set report_file $::env(REPORTS_DIR)/ready_paths.txt
file delete -force $report_file

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed length of a net from its wire's points; a via starts a new run
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {1} {
        set operation [$decoder next]
        if {$operation == $odb::dbWireDecoder_END_DECODE} break
        if {$operation in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $previous] == 2} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous [lrange $point 0 1]
        } else {
            set previous {}
        }
    }
    return $length
}

# Wire and buffers along one path
proc path_cells {path} {
    global block dbu
    set wire 0
    set buffers 0
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL"} {
            incr wire [wire_length $net]
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        incr cells
        if {[regexp {^(HB\d|BUF)} $cell]} { incr buffers }
    }
    return [list [format %.1f [expr {double($wire) / $dbu}]] $cells $buffers]
}

set report [open $report_file w]
puts $report "database $odb_file"
puts $report [format "%-9s %-6s %-5s %9s %8s %6s %8s  %s" port check corner slack_ps wire_um cells buffers endpoint]
foreach port {ec_ready sf_ready} {
    foreach {delay check corner} {max setup slow min hold fast} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner \
            -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "ready_paths: no $check path from $port"
        }
        foreach path $paths {
            lassign [path_cells $path] wire cells buffers
            puts $report [format "%-9s %-6s %-5s %9.1f %8s %6d %8d  %s" $port $check $corner \
                [expr {[get_property $path slack] * 1.0}] $wire $cells $buffers \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $report
puts "ready_paths: $report_file"
