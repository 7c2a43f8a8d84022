# =============================================================================
# eco_port_clocks.tcl  Late sample-port registers on a leaf of their own
# =============================================================================

# A sample-port register that the placer pulled away from its group hangs
# on a long wire from the chain's last buffer. Run 20 clocked
# u_input.port_valid 22 um from that buffer, 48.1 ps after the mean at SS
# against the limit of 47.05 ps. Each such register gets a copy of the last
# buffer beside it, driven from the chain's previous net, which removes the
# wire and the shared load. Registers within 10 um of each other share one
# copy, and when every register of a chain is far away, the largest group
# takes the last buffer itself. Arrivals are the slow corner's latest, as the
# limit is judged there. Returns the nets whose connections changed, or with
# apply 0 the registers that would move, a list for each new buffer.
proc sao::port_late_repair {late_ps {apply 1}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set near_um    8.0
    set cluster_um 10.0

    # Mean arrival of every clk register
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    set mean [expr {$total / $count}]

    # Late sinks away from their chain's last buffer
    set clusters {}
    foreach inst [$block getInsts] {
        if {![string match port_clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set cell [[$sink getMaster] getName]
            if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
            set pin [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
            set lateness [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {$lateness <= $late_ps} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {hypot($x - $driver_x, $y - $driver_y) / double($dbu)}]
            puts [format "port_late: %s %.1f ps after the mean, %.1f um from %s" \
                [$sink getName] $lateness $distance [$inst getName]]
            if {$distance > $near_um} { lappend far [list $iterm $x $y] }
        }

        # Far sinks within cluster_um of the first one left share a buffer
        set sinks [llength [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
        set whole [expr {[llength $far] == $sinks}]
        set found_clusters {}
        while {[llength $far]} {
            lassign [lindex $far 0] - first_x first_y
            set members {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {hypot($x - $first_x, $y - $first_y) / double($dbu) <= $cluster_um} {
                    lappend members $entry
                } else {
                    lappend rest $entry
                }
            }
            lappend found_clusters $members
            set far $rest
        }

        # With every sink far away, the largest cluster takes the buffer itself
        set found_clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $found_clusters]
        foreach members $found_clusters {
            lappend clusters [list $inst $members $whole]
            set whole 0
        }
    }
    if {!$apply} {
        return [lmap cluster $clusters {
            lmap entry [lindex $cluster 1] { [[lindex $entry 0] getInst] getName }
        }]
    }

    # A copy of the last buffer at each cluster's centre
    set changed {}
    set added 0
    set moved 0
    foreach cluster $clusters {
        lassign $cluster driver members whole
        set input  [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            lassign $entry iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
        if {$whole} {
            $driver setLocation $x $y
            lappend changed $input [[$driver findITerm Y] getNet]
            incr moved
            puts [format "port_late: %s moved to its %d registers" [$driver getName] [llength $members]]
            continue
        }

        set serial $added
        while {[$block findInst "port_late_$serial"] ne "NULL"} { incr serial }
        set name   "port_late_$serial"
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        foreach entry $members {
            set iterm [lindex $entry 0]
            lappend changed [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend changed $input $net
        incr added
        puts [format "port_late: %s with %d registers from %s" $name [llength $members] [$driver getName]]
    }
    puts "port_late: $added buffers added, $moved moved, mean arrival [format %.1f $mean] ps"
    return [lsort -unique $changed]
}
