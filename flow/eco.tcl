# =============================================================================
# eco.tcl  Timing and electrical repair on the routed database: the edits
# =============================================================================

# The ECO runs as these sessions (flow/run.sh eco):
#   eco_extract.tcl    extraction of the routed database (5_4_eco_before.spef)
#   eco_hold_read.tcl  hold at FF and setup at SS, one corner a session, and
#                      eco_hold_gate.py, which plans the delay cells
#                      (5_4_eco_hold_plan.txt)
#   eco_spares.tcl     a clock leaf for every spare flop whose arrival at FF
#                      misses the spare check's bar (5_4_eco_spare_plan.txt)
#   eco.tcl            repair with those parasitics, the spare flops' leaves
#                      and the planned delay cells; the nets whose pins
#                      changed or moved lose their wires and get new guides
#                      in an incremental global route; every other wire
#                      stays (5_4_eco_edit.odb, 5_4_eco_nets.txt)
#   eco_route.tcl      detailed route of those nets only (5_4_eco_routed.odb)
#   eco_trim.tcl       extraction again, and a Vt swap of any setup miss that
#                      the route left, which changes no wire (5_4_eco.odb)
#   eco_hold_read.tcl  the one-corner readings again, and the gate
# With ECO_HOLD_ONLY set, the session takes the ECO's own database and adds
# only the planned delay cells, for one more touched-net route.

source $::env(SCRIPTS_DIR)/load.tcl
set hold_only [expr {[env_var_exists_and_non_empty ECO_HOLD_ONLY] && $::env(ECO_HOLD_ONLY)}]
set start_db   [expr {$hold_only ? "5_4_eco.odb" : "5_3_fillcell.odb"}]
set start_spef [expr {$hold_only ? "5_4_eco_after.spef" : "5_4_eco_before.spef"}]
load_design $start_db 5_route.sdc
set block [ord::get_db_block]
set start [clock seconds]

namespace eval sao {}
source $::env(SAO_ROOT)/flow/port_skew.tcl
source $::env(SAO_ROOT)/flow/eco_port_clocks.tcl
source $::env(SAO_ROOT)/flow/eco_release.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

# ----------------------------------------------------------------------------- extraction
# The sign-off extraction: the rules' wires, the cuts at the resistance
# that layer_rc.tcl gave them, one set of parasitics for both corners. The
# routed database comes extracted from eco_extract.tcl, in a session of its
# own, and the repaired one is extracted only once it is written.
proc sao::read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc sao::summary {report tag} {
    set line [format "%-7s setup %7.1f ps (%d)  hold %7.1f ps (%d)  slew %d  cap %d" $tag \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $report $line
    puts "eco: $line"
}

sao::read_parasitics $::env(RESULTS_DIR)/$start_spef
sao::summary $report [expr {$hold_only ? "hold" : "before"}]

# ----------------------------------------------------------------------------- delay cell plan
# eco_hold_gate.py lists every endpoint under the hold target at FF, read one
# corner a session with the sign-off's constraints, and the ones whose setup
# at SS has room for a delay cell. This session loads both corners, where
# port paths read about 3 ps better, so each planned endpoint keeps the
# difference between the two readings as an offset.
proc sao::pin_slack {pin side corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}

set plan_file [open $::env(RESULTS_DIR)/5_4_eco_hold_plan.txt]
set hold_plan {}
set under_target 0
foreach line [split [string trim [read $plan_file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        worst_hold  { set one_corner_hold [lindex $fields 1] }
        worst_setup { set one_corner_setup [lindex $fields 1] }
        under       { set under_target [lindex $fields 1] }
        cell {
            lassign $fields - name hold setup
            set pin [get_pins $name]
            set session_hold [sao::pin_slack $pin min fast]
            set hold_offset [expr {$session_hold eq "" ? "" : $hold - $session_hold}]
            set setup_offset 0.0
            set session_setup [sao::pin_slack $pin max slow]
            if {[string is double -strict $setup] && $session_setup ne ""} {
                set setup_offset [expr {$setup - $session_setup}]
            }
            lappend hold_plan [list $name $hold_offset $setup_offset]
        }
    }
}
close $plan_file

# ----------------------------------------------------------------------------- spare flop plan
set spare_moves {}
if {!$hold_only} {
    set spare_file [open $::env(RESULTS_DIR)/5_4_eco_spare_plan.txt]
    foreach line [split [string trim [read $spare_file]] \n] {
        lassign [split $line \t] name old_net new_net
        if {$line ne ""} { lappend spare_moves [list $name $old_net $new_net] }
    }
    close $spare_file
}

# ----------------------------------------------------------------------------- nothing to repair
# A detailed route with nothing to route still builds its workers over the
# whole die for three iterations, so a clean database is written unchanged.
# The worst slacks are taken over both corners and over the one-corner
# readings, against the release's margins of 5 ps of setup at SS and of
# hold at FF.
set setup_floor_ps 5.0
set hold_floor_ps 5.0
if {!$hold_only
    && $under_target == 0
    && [llength $spare_moves] == 0
    && [string is double -strict $one_corner_hold] && $one_corner_hold >= $hold_floor_ps
    && [string is double -strict $one_corner_setup] && $one_corner_setup >= $setup_floor_ps
    && [sta::worst_slack_cmd max] * 1e12 >= $setup_floor_ps
    && [sta::worst_slack_cmd min] * 1e12 >= $hold_floor_ps
    && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0
    && [llength [sao::port_skew_repair 40.0 0]] == 0
    && [llength [sao::port_late_repair 38.0 0]] == 0} {
    puts $report "no repair needed"
    puts $report "minutes [expr {([clock seconds] - $start) / 60}]"
    close $report
    puts "eco: no repair needed, database written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit 0
}

# ----------------------------------------------------------------------------- record
# Masters, places and connections before the edits
proc sao::pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [sao::pins $net]
}

# ----------------------------------------------------------------------------- repair
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

if {!$hold_only} {
    # Spare flops onto their planned leaves ahead of every repair, which must
    # see the new loads
    foreach move $spare_moves {
        lassign $move name old_net new_net
        set inst [$block findInst $name]
        set net  [$block findNet $new_net]
        if {$inst eq "NULL" || $net eq "NULL" || [[[$inst findITerm CLK] getNet] getName] ne $old_net} {
            error "eco: spare plan entry $name $old_net $new_net does not match the database"
        }
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
    }
    puts $report "spare flops moved to another clock leaf [llength $spare_moves]"

    # Port registers first, as the hold repair below must see their clocks
    sao::port_skew_repair 40.0
    sao::port_late_repair 38.0

    # Useful skew candidates, read before the repairs
    set skew_below_ps 8.0
    set skew_candidates {}
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack \
            -group_path_count 50 -endpoint_path_count 1 -slack_max $skew_below_ps] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
        if {[$inst findITerm CLK] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
        lappend skew_candidates [list $inst [get_property $path slack]]
    }

    # Slew and load first, with a small margin, as these are the sign-off's
    # own parasitics
    repair_design -slew_margin 10 -cap_margin 10

    # Setup by sizing, Vt swap and pin swap, which keep the netlist. Hold
    # gets delay cells, as after the tree.
    repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -repair_tns 100

    # Useful skew. A register under the setup margin in the routed database
    # takes a buffer in front of its clock pin, which delays its capture by
    # about 15 ps at SS and 10 ps at FF, when the paths it launches and the
    # hold at its inputs have room for it. The candidates are read before
    # the repairs above, whose gains on them the touched-net route undid in
    # run 20: its worst path, into u_stats.sum_acc[205], read 18 ps in this
    # session after them and 1.2 ps once routed. That path was captured
    # 99 ps before it was launched.
    set skew_setup_room_ps 40.0
    set skew_hold_room_ps  20.0
    set skew_master        BUFx2_ASAP7_75t_L
    set dbu [$block getDbUnitsPerMicron]
    set skewed 0
    foreach entry $skew_candidates {
        lassign $entry inst setup
        set clock [$inst findITerm CLK]
        set clock_pin [get_pins [$inst getName]/CLK]
        # A path end lives only until the next search
        set launched [lindex [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1] 0]
        set launched [expr {$launched eq "" ? "" : [get_property $launched slack]}]
        set hold 1e9
        foreach input {D SI} {
            set slack [sao::pin_slack [get_pins [$inst getName]/$input] min fast]
            if {$slack ne ""} { set hold [expr {min($hold, $slack)}] }
        }
        set launched_text [expr {$launched eq "" ? "none" : [format "%.2f ps" $launched]}]
        if {($launched ne "" && $launched < $skew_setup_room_ps) || $hold < $skew_hold_room_ps} {
            puts $report [format "useful skew: %s setup %.2f ps left, launched paths %s, hold %.2f ps" \
                [$inst getName] $setup $launched_text $hold]
            continue
        }
        set box [$inst getBBox]
        insert_buffer -buffer_cell $skew_master -load_pins $clock_pin -buffer_name eco_skew -net_name eco_skew_net \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        [$clock getNet] setSigType CLOCK
        incr skewed
        puts $report [format "useful skew: %s setup %.2f ps delayed, launched paths %s, hold %.2f ps" \
            [$inst getName] $setup $launched_text $hold]
    }
    puts $report "useful skew: $skewed clock buffers"

    # With both corners loaded one reference register serves both for the
    # port budgets, and port paths read up to 8.4 ps off the sign-off's
    # figure (run 19), so their hold is left to the one-corner plan below
    set data_inputs [all_inputs -no_clocks]
    set_false_path -hold -from $data_inputs
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
    unset_path_exceptions -hold -from $data_inputs
    unset_path_exceptions -hold -to [all_outputs]
}

# ----------------------------------------------------------------------------- planned delay cells
# Each planned endpoint takes delay cells in front of its own pin, one a
# pass, until its one-corner hold reaches the hold margin.
# A further cell needs the same setup room at SS as the first. The new net
# has only pin loads in this session, and the check after the route decides.
set hold_master HB4xp67_ASAP7_75t_L
set hold_room_ps 110.0
set hold_cells_most 4
set dbu [$block getDbUnitsPerMicron]
set cells_file [open $::env(RESULTS_DIR)/5_4_eco_hold_cells.txt w]
set hold_cells 0
foreach entry $hold_plan {
    lassign $entry name hold_offset setup_offset
    set pin [get_pins $name]
    set count 0
    set note ""
    if {$hold_offset eq ""} {
        set note "no hold path to the pin in this session"
    }
    while {$note eq ""} {
        set hold [expr {[sao::pin_slack $pin min fast] + $hold_offset}]
        if {$hold >= $::env(HOLD_SLACK_MARGIN)} break
        set setup [sao::pin_slack $pin max slow]
        if {$setup ne "" && $setup + $setup_offset < $hold_room_ps} {
            set note [format "setup at SS %.2f ps left no room, hold %.2f ps" [expr {$setup + $setup_offset}] $hold]
            break
        }
        if {$count == $hold_cells_most} {
            set note [format "hold %.2f ps after %d cells" $hold $count]
            break
        }
        set box [[[$block findITerm $name] getInst] getBBox]
        insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr count
    }
    incr hold_cells $count
    if {$note eq "" && $count == 0} {
        set note [format "the hold repair reached it, hold %.2f ps estimated" $hold]
    } elseif {$note eq ""} {
        set note [format "hold %.2f ps estimated" $hold]
    }
    puts $cells_file [join [list $name $count $note] \t]
    puts $report [format "delay cells: %s %d, %s" [string map {\\ {}} $name] $count $note]
}
close $cells_file
puts $report "delay cells: $hold_cells $hold_master at [llength $hold_plan] planned endpoints"

# A second round without a cell has nothing to route
if {$hold_only && $hold_cells == 0} {
    puts $report "minutes [expr {([clock seconds] - $start) / 60}] (no delay cell, nothing to route)"
    close $report
    exit 0
}

# ----------------------------------------------------------------------------- legalization
# Cells that kept their master and place stay where they are, so only new,
# resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------- nets to reroute
# A Vt swap keeps the footprint and pin shapes, so its wires stay. A net is
# rerouted when it is new, its pins changed, or one of its cells moved or
# took a master with other pin shapes.
proc sao::same_pins {old new} {
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set boxes {}
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set others {}
        foreach pin [$other getMPins] {
            foreach box [$pin getGeometry] {
                lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $others]} { return 0 }
    }
    return 1
}

set touched {}
set changed_cells {}
set changed_insts {}
set added {}
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![dict exists $cells $name]} {
        dict incr added [$master getName]
        set change 1
    } else {
        lassign [dict get $cells $name] old_master location orient
        set change 0
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
            set change 1
        }
        if {$old_master ne [$master getName]} {
            if {[sao::same_pins [[ord::get_db] findMaster $old_master] $master]} {
                incr swapped
            } else {
                incr resized
                set change 1
            }
        }
    }
    if {!$change} continue
    dict set changed_cells $name 1
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [sao::pins $net]} {
        dict set touched $name $net
    }
}
# ----------------------------------------------------------------------------- released wires
# The nets of the changed cells' row neighbours and every net whose wire
# crosses a changed cell on M1 to M3 lose their wires too (eco_release.tcl)
set released [sao::released_nets $block $changed_insts $touched]
set neighbours [dict get $released neighbours]
set crossing [dict get $released crossing]
set crossing_clocks 0
dict for {name entry} $crossing {
    if {[[lindex $entry 0] getSigType] eq "CLOCK"} { incr crossing_clocks }
}

set removed 0
dict for {name entry} $cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The neighbours and the crossing nets keep their guides, as their pins
# did not move
foreach net [concat [dict values $neighbours] [lmap entry [dict values $crossing] {lindex $entry 0}]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set added_count 0
set added_text {}
dict for {master count} $added {
    incr added_count $count
    lappend added_text "$count $master"
}
puts $report "cells added $added_count ([join $added_text {, }])"
puts $report "cells resized $resized, Vt swapped $swapped, moved $moved, removed $removed"
puts $report "nets with new connections or cells [dict size $touched], their wires removed"
puts $report "nets of cells beside a new or moved cell [dict size $neighbours], their wires removed"
puts $report "nets whose wires cross a new or moved cell on M1 to M3 [dict size $crossing] ($crossing_clocks clock nets), their wires removed"
dict for {name entry} $crossing {
    puts $report "  crossing: [string map {\\ {}} $name] over [string map {\\ {}} [lindex $entry 1]]"
}

# ----------------------------------------------------------------------------- hand-over
# The touched nets leave this session unrouted with new guides, and every
# other wire stays. eco_route.tcl routes them in a session of its own, so
# that a router stop (DRT-1231 on an untouched pin) can be retried from
# this database.
set nets [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach name [lsort [concat [dict keys $touched] [dict keys $neighbours] [dict keys $crossing]]] { puts $nets $name }
close $nets
write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
puts $report "minutes [expr {([clock seconds] - $start) / 60}] (edits)"
close $report
