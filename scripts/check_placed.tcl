# =============================================================================
# check_placed.tcl  Constraints, macros and supplies after placement
# =============================================================================

# Run in openroad through the flow's environment, once per SDC_MODE. Fails
# on an unconstrained endpoint or any other check_setup finding, a name in
# the SDC that matches nothing, an illegal macro or an unconnected supply.

source $::env(SCRIPTS_DIR)/util.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/check_placed_$::env(SDC_MODE).txt"}]
file delete -force $report_file

set results {}
proc item {name pass detail} {
    global results
    lappend results [list $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]

# =============================================================================
# Constraints
# =============================================================================

# Every object query in the SDC must find something. The queries are wrapped
# while the file is read, so an empty match is recorded with its pattern.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sao_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sao_COMMAND {*}$args]
        if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set ::clock_tree_built 0
set read_error [catch { read_sdc $::env(SAO_SDC_FILE) } message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sao_$command ::$command
}
if {$read_error} { lappend unmatched "read_sdc failed: $message" }
item sdc_names [expr {[llength $unmatched] == 0}] [join $unmatched "; "]

set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
set lines {}
foreach finding $findings {
    lappend lines "[lindex $finding 0] [lrange $finding 1 5]"
}
item check_setup [expr {[llength $findings] == 0}] [join $lines "; "]

# =============================================================================
# Macros
# =============================================================================

set problems {}
set die  [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 16} { lappend problems "[llength $macros] macros, 16 planned" }
item macros [expr {[llength $problems] == 0}] [join $problems "; "]

# =============================================================================
# Supplies
# =============================================================================

set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $want"
        }
    }
}
# Before legalization the cells' rail pins miss the rails, so the grid alone
# is traced then.
set legal [expr {![catch { check_placement } message]}]
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend problems "$net_name has no grid"
    } elseif {[catch { check_power_grid -net $net_name {*}$grid_args } message]} {
        lappend problems "$net_name: $message"
    }
}
item supplies [expr {[llength $problems] == 0}] \
    "[expr {$legal ? {legal placement} : {global placement, grid only}}]; [join [lrange $problems 0 9] {; }]"

# =============================================================================
# Verdict
# =============================================================================

set report [open $report_file w]
set failed 0
puts $report "database $odb_file, mode $::env(SDC_MODE)"
foreach result $results {
    lassign $result name verdict detail
    if {$verdict eq "FAIL"} { incr failed }
    set line [format "%-12s %-4s %s" $name $verdict $detail]
    puts $line
    puts $report $line
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "check_placed: $verdict"
puts $report $verdict
close $report
if {$failed} { exit 1 }
