# =============================================================================
# eco_route.tcl  Detailed route of the ECO's touched nets
# =============================================================================

# Reads the database that eco.tcl wrote, where the nets whose pins changed
# or moved have no wire and new guides, the nets that eco_release.tcl names
# (row neighbours of the changed cells, and wires crossing them on M1 to
# M3) have no wire and their old guides, and every other net keeps its wire.
#
# ECO_REROUTE = touched (default): only those nets are routed, together with
#   the nets of pins named in 5_4_eco_retry.txt (run.sh adds a pin there
#   when the router stops with DRT-1231 on it).
# ECO_REROUTE = all: every signal wire but the clock nets' is removed and the
#   guides kept (the fallback when the touched route does not complete).
# ECO_HOLD = clock (default): the clock nets' wires are held for the route.
# ECO_HOLD = kept: every wire that the mode keeps is held.
#
# A held wire is written as FIXED for the route, which the router neither
# rips up nor rewrites, and as ROUTED again after it. Each held wire is
# compared with its state before the route, so a moved wire is counted.
# Writes 5_4_eco_routed.odb only when the route is complete with no marker.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc
source $::env(SAO_ROOT)/flow/clock_wires.tcl
set block [ord::get_db_block]
set start [clock seconds]
set mode touched
if {[env_var_exists_and_non_empty ECO_REROUTE]} { set mode $::env(ECO_REROUTE) }
set hold clock
if {[env_var_exists_and_non_empty ECO_HOLD]} { set hold $::env(ECO_HOLD) }
if {$hold ni {clock kept}} {
    error "eco_route: ECO_HOLD must be clock or kept, not $hold"
}
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

# ----------------------------------------------------------------------------- wires to route
set cleared 0
if {$mode eq "all"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts $report "route: every signal wire but the clock nets' removed ($cleared nets), guides kept"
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

# ----------------------------------------------------------------------------- held wires
set nets {}
set clocks 0
set unrouted_clocks 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$clock && $hold ne "kept"} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted_clocks $clock
        continue
    }
    lappend nets $net
    incr clocks $clock
}
set held [sao::hold_wires $nets]
puts $report "held: [dict size $held] wires as FIXED ($clocks clock nets; $unrouted_clocks clock nets without a wire, the ECO's own)"
flush $report

# ----------------------------------------------------------------------------- route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }

# With every other wire held, markers that the touched nets cannot clear
# stay, so the touched route gets a bounded number of router iterations and
# leaves the rest to the fallback
if {$mode eq "touched" && [env_var_exists_and_non_empty ECO_ROUTE_ITERATIONS]} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ----------------------------------------------------------------------------- held wires back
set changed [sao::release_wires $held]
puts $report "held wires changed by the route: [llength $changed] of [dict size $held]"
foreach name [lrange $changed 0 19] { puts $report "  changed: $name" }
flush $report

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
if {[llength $changed] > 0} {
    close $report
    error "eco_route: [llength $changed] held wires changed, see 5_4_eco.txt"
}
puts $report "minutes [expr {([clock seconds] - $start) / 60}] (route, $mode, held $hold)"
close $report
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
