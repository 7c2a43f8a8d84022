# =============================================================================
# eco_spares.tcl  Clock leaves for spare flops outside their bar
# =============================================================================

# A spare flop whose clock arrival at FF misses the bar of the spare check
# (scripts/check_spares.tcl) is planned onto a leaf of its listed branch
# whose arrival fits. eco.tcl moves its clock pin before the repair.

set db_file     $::env(RESULTS_DIR)/5_3_fillcell.odb
set spef_file   $::env(RESULTS_DIR)/5_4_eco_before.spef
set list_file   $::env(REPORTS_DIR)/spares.txt
set plan_file   $::env(RESULTS_DIR)/5_4_eco_spare_plan.txt
set report_file $::env(REPORTS_DIR)/5_4_eco_spares.txt
file delete $plan_file $report_file
foreach file [list $db_file $spef_file $list_file] {
    if {![file readable $file]} { error "eco_spares: cannot read $file" }
}

# ----------------------------------------------------------------------------- bars
# As the spare check sets them
set reach_um  30.0
set margin_ps 5.0

# ----------------------------------------------------------------------------- choice
# A leaf is scored by the stub length in um plus the predicted arrival's
# offset from the middle of the bar, where an arrival at the edge of the
# bar weighs as much as a stub of the reach. No stub is longer than twice
# the reach, and the prediction must sit 2.5 ps inside the bar, which
# covers the spread of the stub model below.
set stub_most_um 60.0
set guard_ps     2.5

# =============================================================================
# Group list
# =============================================================================

set channel [open $list_file]
set lines [split [read $channel] \n]
close $channel
if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {group region x_um y_um clock gated_branch}} {
    error "eco_spares: unexpected header in $list_file: '[lindex $lines 0]'"
}
set listed {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields group region x y clock gated
    if {[llength $fields] != 6 || ![regexp {^spare_[0-9]+$} $group] || $clock ni {clk fab_clk}} {
        error "eco_spares: line $number of $list_file unparsed: '$line'"
    }
    dict set listed $group [list $clock $gated]
}
if {[dict size $listed] == 0} { error "eco_spares: no group in $list_file" }

# =============================================================================
# Fast corner
# =============================================================================

# Loaded as eco_hold_read.tcl loads one corner: libraries, layout,
# parasitics, constraints, and the parasitics again
set ::env(SDC_MODE) func
foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
read_db $db_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef_file
suppress_message STA 1010

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------- stub model
# The new pin is taken to join the leaf at whichever of its pins (the
# driver or a register) gives the earliest arrival, that pin's arrival plus
# the Elmore delay r L (c L / 2 + C_pin) of a Manhattan stub. The router
# keeps leaf nets on M2 and M3, so the stub takes M3 as layer_rc.tcl fits
# it. On run 20's routed database this predicted the 78 spare flops already
# on a register leaf within -2.3 to +1.0 ps (mean -0.5 ps).
source $::env(LAYER_PARASITICS_FILE)
set stub_layer [[[ord::get_db] getTech] findLayer M3]
set wire_ohm_um [expr {[est::layer_resistance $stub_layer [sta::cmd_scene]] * 1e-6}]
set wire_f_um   [expr {[est::layer_capacitance $stub_layer [sta::cmd_scene]] * 1e-6}]
set clock_pin_f [sta::capacitance_ui_sta \
    [get_property [lindex [get_lib_pins */SDFHx1_ASAP7_75t_L/CLK] 0] capacitance]]

proc stub_ps {length_um} {
    global wire_ohm_um wire_f_um clock_pin_f
    set resistance [expr {$wire_ohm_um * $length_um}]
    return [expr {$resistance * ($wire_f_um * $length_um / 2.0 + $clock_pin_f) * 1e12}]
}

# =============================================================================
# Clock tracing
# =============================================================================

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[llength $pin] != 1} { return "" }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Branch of a clock net, traced as the spare check traces it: the output
# net of the nearest clock gate, or the port through repeaters only
set branch_memo {}
proc branch_of {net} {
    global branch_memo
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[dict exists $branch_memo $key]} { return [dict get $branch_memo $key] }
    dict set branch_memo $key ""
    set result ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$result eq "" && $driver ne ""} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[branch_of [[$inst findITerm CLK] getNet]] ne ""} { set result $key }
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set result [branch_of [[$inst findITerm A] getNet]]
        }
    }
    dict set branch_memo $key $result
    return $result
}

proc is_register {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# =============================================================================
# Registers and leaves
# =============================================================================

# Every register with its branch and arrival, and every leaf that may take a
# spare: its loads are flop clock pins and the tree's dummy loads only, and
# it is no port register chain, which the port skew limit holds
set registers {}
set leaves    {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [centre $inst] x y
    lappend registers [list $inst $x $y [branch_of $net] [arrival $clock_pin]]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue

    set driver [driver_of $net]
    set usable [expr {$driver ne "" && [llength [$net getBTerms]] == 0
                      && ![string match port_clkbuf_* [[$driver getInst] getName]]}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {!$usable} break
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {[is_register $load]} {
                set value [arrival $iterm]
                if {$value eq ""} { set usable 0; break }
                lappend sinks [list {*}[centre $load] $value]
            }
            continue
        }
        foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set usable 0 }
        }
    }
    set branch [branch_of $net]
    if {!$usable || [llength $sinks] == 0 || $branch eq ""} {
        dict set leaves [$net getName] {}
        continue
    }
    set driver_arrival [arrival $driver]
    if {$driver_arrival eq ""} {
        dict set leaves [$net getName] {}
        continue
    }
    set values [lmap sink $sinks { lindex $sink 2 }]
    set points [linsert $sinks 0 [list {*}[centre [$driver getInst]] $driver_arrival]]
    dict set leaves [$net getName] [list $branch $points [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# =============================================================================
# Spare flops
# =============================================================================

set reach [expr {$reach_um * $dbu}]
set moves  {}
set kept   {}
set missed {}
dict for {group entry} $listed {
    lassign $entry clock gated
    foreach role {flop_free flop_gated} {
        set name ${group}_$role
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missed [list $name "not in the database"]
            continue
        }
        set own [expr {$role eq "flop_free" || $gated eq "-" ? $clock : $gated}]
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        set value [arrival $clock_pin]
        if {$old_net eq "NULL" || $value eq ""} {
            lappend missed [list $name "no clock arrival"]
            continue
        }
        lassign [centre $inst] x y

        # Bar from the registers of its branch in reach
        set values {}
        set untraced 0
        foreach register $registers {
            lassign $register other rx ry branch register_arrival
            if {hypot($rx - $x, $ry - $y) > $reach} continue
            if {$branch eq "" || $register_arrival eq ""} { incr untraced; continue }
            if {$branch eq $own} { lappend values $register_arrival }
        }
        if {$untraced} {
            lappend missed [list $name "$untraced registers in reach have no traced clock or arrival"]
            continue
        }

        # Without them the check takes the registers on the flop's own leaf,
        # so a new leaf brings its own bar
        set basis reach
        if {[llength $values] == 0} {
            set basis leaf
            foreach iterm [$old_net getITerms] {
                set sibling [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register $sibling] || [branch_of $old_net] ne $own} continue
                set sibling_arrival [arrival $iterm]
                if {$sibling_arrival ne ""} { lappend values $sibling_arrival }
            }
        }
        set bar ""
        if {[llength $values]} {
            set bar [list [expr {[tcl::mathfunc::min {*}$values] - $margin_ps}] \
                [expr {[tcl::mathfunc::max {*}$values] + $margin_ps}]]
            lassign $bar low high
            if {$value >= $low && $value <= $high} {
                lappend kept $name
                continue
            }
        }

        # Leaf of the branch with the best score
        set best ""
        set closest ""
        dict for {leaf data} $leaves {
            if {$data eq "" || $leaf eq [$old_net getName]} continue
            lassign $data branch points leaf_low leaf_high
            if {$branch ne $own} continue
            set predicted ""
            foreach point $points {
                lassign $point px py point_arrival
                set length [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
                set candidate [expr {$point_arrival + [stub_ps $length]}]
                if {$predicted eq "" || $candidate < $predicted} {
                    set predicted $candidate
                    set distance $length
                }
            }
            if {$distance > $stub_most_um} continue
            if {$basis eq "leaf"} {
                set leaf_bar [list [expr {$leaf_low - $margin_ps}] [expr {$leaf_high + $margin_ps}]]
            } else {
                set leaf_bar $bar
            }
            lassign $leaf_bar low high
            set outside [expr {max($low + $guard_ps - $predicted, $predicted - $high + $guard_ps)}]
            if {$outside > 0} {
                if {$closest eq "" || $outside < [lindex $closest 0]} {
                    set closest [list $outside $leaf $predicted $low $high $distance]
                }
                continue
            }
            set half [expr {($high - $low) / 2.0}]
            set score [expr {$distance + $reach_um * abs($predicted - ($low + $high) / 2.0) / $half}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $leaf $predicted $low $high $distance]
            }
        }
        if {$best eq ""} {
            if {$closest eq ""} {
                set reason "no usable leaf of $own within $stub_most_um um"
            } else {
                lassign $closest outside leaf predicted low high distance
                set reason [format "best leaf %s, %.1f um away, predicted %.1f ps against %.1f..%.1f less %.1f ps" \
                    $leaf $distance $predicted $low $high $guard_ps]
            }
            lappend missed [list $name [format "at %.1f ps (%s basis), %s" $value $basis $reason]]
            continue
        }
        lassign $best score leaf predicted low high distance
        lappend moves [list $name [$old_net getName] $leaf $predicted $low $high $value $basis $distance]
    }
}

# =============================================================================
# Plan and report
# =============================================================================

set report [open $report_file w]
puts $report "database    $db_file"
puts $report "parasitics  $spef_file"
puts $report "groups      $list_file"
puts $report [format "bars        as the spare check: registers of the listed branch within %.0f um, widened by %.1f ps" \
    $reach_um $margin_ps]
puts $report [format "stub        M3, %.2f ohm and %.4f fF per um, clock pin %.3f fF, at most %.0f um, %.1f ps inside the bar" \
    $wire_ohm_um [expr {$wire_f_um * 1e15}] [expr {$clock_pin_f * 1e15}] $stub_most_um $guard_ps]
puts $report ""
puts $report [format "spare flops %d, within their bar %d, moved %d, not placed %d" \
    [expr {[llength $kept] + [llength $moves] + [llength $missed]}] [llength $kept] [llength $moves] [llength $missed]]
puts $report ""
puts $report [format "%-20s %8s  %-6s %9s %8s  %-15s  %s" instance before basis predicted stub_um bar new_net]
foreach move $moves {
    lassign $move name old_net leaf predicted low high value basis distance
    puts $report [format "%-20s %8.1f  %-6s %9.1f %8.1f  %-15s  %s" $name $value $basis $predicted $distance \
        [format %.1f..%.1f $low $high] $leaf]
}
foreach miss $missed {
    puts $report "not placed  [join $miss {: }]"
}
close $report

set plan [open $plan_file.part w]
foreach move $moves {
    lassign $move name old_net leaf predicted low high
    puts $plan [join [list $name $old_net $leaf [format %.1f $predicted] [format %.1f..%.1f $low $high]] \t]
}
close $plan
file rename -force $plan_file.part $plan_file
puts "eco_spares: [llength $moves] spare flops moved, [llength $missed] not placed, [llength $kept] kept"
