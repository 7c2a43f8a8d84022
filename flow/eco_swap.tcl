# =============================================================================
# eco_swap.tcl  Applies the trim's Vt swaps to the ECO's routed database
# =============================================================================

# A plain session: no timer, resizer or global router, so dbInst swapMaster
# keeps every wire. Each net on a swapped cell must keep its wire and its
# length, and the database must stay fully routed; otherwise nothing is
# written and the ECO fails. Writes 5_4_eco.odb.
read_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

proc wire_lengths {inst} {
    set lengths {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        lappend lengths [$net getName] [expr {$wire eq "NULL" ? "none" : [$wire length]}]
    }
    return $lengths
}

set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swaps [split [string trim [read $file]] \n]
close $file
set count 0
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_swap: no cell $name or master $master_name"
    }
    set before [wire_lengths $inst]
    $inst swapMaster $master
    set after [wire_lengths $inst]
    if {$before ne $after || [string match "*none*" $after]} {
        error "eco_swap: the wires of $name changed ($before -> $after)"
    }
    incr count
}
if {![design_is_routed]} {
    error "eco_swap: the design has unrouted nets"
}
puts $report "swap: $count Vt swaps applied to the routed database, every wire kept"
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
