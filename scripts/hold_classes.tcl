# =============================================================================
# hold_classes.tcl  Hold buffers counted by the sinks they protect
# =============================================================================

# Hold buffers are found by the name that repair_timing gives them (hold<n>),
# so a buffer resized later (HB to BUF) is still counted. A buffer that can't
# be traced to a driver and a sink is left unresolved and fails the report.

set report_file $::env(HOLD_REPORT)
file delete -force $report_file

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Hold buffers
set holds [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
        dict set holds [$inst getName] $inst
    }
}

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} { return [$iterm getNet] }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Final sinks, through further hold buffers
set sink_cache [dict create]
proc sinks {name} {
    global holds sink_cache
    if {[dict exists $sink_cache $name]} { return [dict get $sink_cache $name] }
    dict set sink_cache $name {}
    set found {}
    set net [signal_net [dict get $holds $name] Output]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $holds [$inst getName]]} {
                lappend found {*}[sinks [$inst getName]]
            } elseif {[string match fakeram* $master]} {
                lappend found [list SRAM [pin_name $iterm] $name]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list scan [pin_name $iterm] $name]
            } else {
                lappend found [list cell [pin_name $iterm] $name]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list cell [$bterm getName] $name]
        }
    }
    dict set sink_cache $name $found
    return $found
}

# Chain driver and buffer count
proc driver {name} {
    global holds
    set length 0
    while {[dict exists $holds $name] && $length <= [dict size $holds]} {
        incr length
        set net [signal_net [dict get $holds $name] Input]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $length] }
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm; break }
        }
        if {$source eq "NULL"} { return {} }
        set name [[$source getInst] getName]
    }
    if {[dict exists $holds $name]} { return {} }
    return [list cell [pin_name $source] $length]
}

# =============================================================================
# Classes
# =============================================================================

# Unit of a pin, from the hierarchy in its cell name
proc unit {pin} {
    if {[regexp {^(u_[a-z_]+)[.\\]} $pin -> name]} { return $name }
    return "(no unit name)"
}

# Unit of the first register past the sink, through unnamed logic
proc receiver {pin} {
    global block
    set name [unit $pin]
    if {$name ne "(no unit name)"} { return $name }
    set frontier [list [$block findInst [lindex [split $pin /] 0]]]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            if {$inst eq "NULL"} continue
            set net [signal_net $inst Output]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set name [unit [$load getName]]
                if {$name ne "(no unit name)"} { return $name }
                if {[llength $next] < 64} { lappend next $load }
            }
        }
        set frontier $next
    }
    return "(no unit name)"
}

set counts [dict create SRAM 0 scan 0 port 0 other 0 unresolved 0]
set pairs  [dict create]
foreach name [lsort -dictionary [dict keys $holds]] {
    set found  [sinks $name]
    set origin [driver $name]
    if {$found eq {} || $origin eq {}} {
        dict incr counts unresolved
        continue
    }
    set kinds [lmap sink $found {lindex $sink 0}]
    if {"SRAM" in $kinds} {
        dict incr counts SRAM
    } elseif {"scan" in $kinds} {
        dict incr counts scan
    } elseif {[lindex $origin 0] eq "port"} {
        dict incr counts port
    } else {
        dict incr counts other
        set pair "[unit [lindex $origin 1]] to [receiver [lindex [lindex $found 0] 1]]"
        dict incr pairs $pair
    }
}

# =============================================================================
# Report
# =============================================================================

set total [dict size $holds]
set classified [expr {[dict get $counts SRAM] + [dict get $counts scan] + [dict get $counts port] + [dict get $counts other]}]

set report [open $report_file w]
puts $report "Hold buffers in [file tail $::env(HOLD_ODB)]"
puts $report [format "  %-14s %6d" total       $total]
puts $report [format "  %-14s %6d" "SRAM inputs" [dict get $counts SRAM]]
puts $report [format "  %-14s %6d" "scan inputs" [dict get $counts scan]]
puts $report [format "  %-14s %6d" "input ports" [dict get $counts port]]
puts $report [format "  %-14s %6d" other       [dict get $counts other]]
puts $report [format "  %-14s %6d" unresolved  [dict get $counts unresolved]]
puts $report ""
puts $report "Other class by driving and receiving unit"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
    puts $report [format "  %-50s %6d" $pair $count]
}
puts $report ""

# A database without hold buffers fails too, since the name may have changed.
puts $report [expr {$total > 0 && $classified == $total ? "PASS" : "FAIL"}]
close $report
