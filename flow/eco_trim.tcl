# =============================================================================
# eco_trim.tcl  Route-free Vt swap on the ECO's routed database
# =============================================================================

# Reads the ECO's routed database with its own extraction
# (ECO_TRIM_SPEF, from eco_extract.tcl in a session of its own) and
# writes the swaps to 5_4_eco_swaps.txt, which eco_swap.tcl applies to the
# routed database in a plain session. The resizer needs the incremental
# global route open, and closing it removed the wires of every net on a
# swapped cell: run 12 wrote this session's database and failed the
# sign-off's routing, lvs and parasitics checks on those five nets. Rerouting moves wires next to the touched nets, so a
# path that the repair left with margin can come out a few picoseconds
# short. A setup miss left after the route is repaired here by Vt swap
# alone: the faster flavour has the same footprint and pin shapes, so every
# wire stays as routed and the extraction stays valid. Any other change of
# pin shapes is undone. The swaps are undone as a whole if they cost hold
# slack below the floor or add a slew or load miss.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]

namespace eval sao {}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
# Round 1 reads 5_4_eco_after.spef, the second round its own extraction
set spef 5_4_eco_after.spef
if {[env_var_exists_and_non_empty ECO_TRIM_SPEF]} {
    set spef $::env(ECO_TRIM_SPEF)
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

proc sao::figures {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc sao::summary {report tag figures} {
    lassign $figures setup setups hold holds slew cap
    set line [format "%-7s setup %7.1f ps (%d)  hold %7.1f ps (%d)  slew %d  cap %d" \
        $tag $setup $setups $hold $holds $slew $cap]
    puts $report $line
    puts "eco: $line"
}
proc sao::pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set after [sao::figures]
sao::summary $report after $after
lassign $after setup setups hold holds slew cap

# The trim acts below the release's setup margin of 5 ps and aims 3 ps
# above it, since the route moves paths by a few picoseconds
set trim_below_ps 7.0
set trim_margin_ps 8.0
set hold_floor_ps 5.0

if {$setup >= $trim_below_ps} {
    puts $report "trim: none needed"
} else {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    # The dont-use list bars the delay cells' faster flavours, so the resizer
    # took a BUFx4 for an HB4xp67 on a setup path, which the check below
    # undid. The delay cells in use may take their own faster flavours.
    set freed {}
    foreach master [lsort -unique [dict values $masters]] {
        if {![regexp {^(HB[0-9]xp67_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            dict set freed [$twin getName] 1
        }
    }
    if {[dict size $freed] > 0} {
        unset_dont_use [dict keys $freed]
    }
    puts $report "trim: [dict size $freed] delay cell flavours freed: [lsort [dict keys $freed]]"

    # The resizer's callbacks mark the swapped cells' nets for the global
    # router, which must be open (without it, the swap crashed in
    # GlobalRouter::addDirtyNet). Only guides change; no wire is touched.
    global_route -start_incremental
    repair_timing -setup -setup_margin $trim_margin_ps -sequence vt_swap
    global_route -end_incremental

    set swapped {}
    set undone 0
    foreach inst [$block getInsts] {
        set old [dict get $masters [$inst getName]]
        set new [$inst getMaster]
        if {$old eq $new} continue
        if {[sao::pin_shapes $old] ne [sao::pin_shapes $new]} {
            $inst swapMaster $old
            incr undone
        } else {
            lappend swapped [list $inst $old [$old getName] [$new getName]]
        }
    }
    set trimmed [sao::figures]
    lassign $trimmed tsetup tsetups thold tholds tslew tcap
    if {($thold < $hold_floor_ps && $thold < $hold)
        || $tslew > $slew || $tcap > $cap || $tsetup < $setup} {
        foreach entry $swapped {
            [lindex $entry 0] swapMaster [lindex $entry 1]
        }
        puts $report "trim: [llength $swapped] Vt swaps undone, as they left hold [format %.1f $thold] ps,\
            setup [format %.1f $tsetup] ps, slew $tslew, cap $tcap"
        set trimmed [sao::figures]
    } else {
        puts $report "trim: [llength $swapped] Vt swaps for eco_swap.tcl ($undone other changes undone)"
        foreach entry $swapped {
            puts $report "  [[lindex $entry 0] getName] [lindex $entry 2] -> [lindex $entry 3]"
        }
    }
    sao::summary $report trimmed $trimmed
}

# The accepted swaps, or none
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
if {[info exists swapped] && [info exists tsetup] && [llength $swapped]
    && [[lindex [lindex $swapped 0] 0] getMaster] ne [lindex [lindex $swapped 0] 1]} {
    foreach entry $swapped {
        puts $file "[list [[lindex $entry 0] getName] [lindex $entry 3]]"
    }
}
close $file
puts $report "minutes [expr {([clock seconds] - $start) / 60}] (trim)"
close $report
