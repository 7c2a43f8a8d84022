# =============================================================================
# eco_route.tcl  Detailed route of the ECO's touched nets
# =============================================================================

# Reads the database that eco.tcl wrote, where the nets whose pins changed
# or moved have no wire and new guides, and every other net keeps its wire.
#
# ECO_REROUTE = touched (default): only those nets are routed, together with
#   the nets of pins named in 5_4_eco_retry.txt. The router can stop with
#   DRT-1231 on a pin of an untouched net beside a new or moved cell; run.sh
#   then adds that pin to the file and starts this script again.
# ECO_REROUTE = all: every signal wire is removed and the guides kept (the
#   fallback when the touched route keeps stopping).
#
# Writes 5_4_eco_routed.odb only when the route is complete with no marker.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]
set mode touched
if {[env_var_exists_and_non_empty ECO_REROUTE]} { set mode $::env(ECO_REROUTE) }
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

set cleared 0
if {$mode eq "all"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts $report "route: every signal wire removed ($cleared nets), guides kept"
} elseif {$mode eq "touched"} {
    set retry $::env(RESULTS_DIR)/5_4_eco_retry.txt
    set pins {}
    if {[file exists $retry]} {
        set file [open $retry]
        set pins [split [string trim [read $file]] \n]
        close $file
    }
    foreach pin $pins {
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL"} {
            error "eco_route: the router's pin $pin is not in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco_route: the router's pin $pin has no net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts $report "route: touched nets, and $cleared more nets of [llength $pins] pins that stopped an earlier attempt (DRT-1231)"
} else {
    error "eco_route: ECO_REROUTE must be touched or all, not $mode"
}
flush $report

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ----------------------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
set markers [llength [regexp -all -inline -line {^violation type} \
    [read [set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]]]]
close $drc
puts $report "router markers $markers"
if {$markers > 0} {
    close $report
    error "eco_route: $markers router markers, see 5_4_eco_drc.rpt"
}
puts $report "minutes [expr {([clock seconds] - $start) / 60}] (route, $mode)"
close $report
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
