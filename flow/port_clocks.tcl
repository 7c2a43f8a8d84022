# =============================================================================
# port_clocks.tcl  Sample-port registers clocked at the mean arrival
# =============================================================================

# Sourced after sram_clocks.tcl, whose tap points, chain procedures and
# stage delay it uses. The registers that capture smp_valid and smp_data
# sit on free-tree leaves at the west edge, which the tree clocked 66 ps
# after the register nearest the mean at the slow corner (run 6), while the
# minimum input delay of 0 counts from that register. Groups of at most 12 of
# them within 20 um get a chain of their own from the ungated tree, ending
# in a BUFx8 at the group's centre, aimed port_lag_ps after the mean of
# the registers' early arrivals at the slow corner.
#
# The sign-off judges a port register's late arrival against a mean that
# lies midway between the registers' early and late arrivals: at this
# stage of run 10 the early mean was 423.9 ps, the late mean 483.0 and the
# sign-off's mean 453.5, so a register at the early mean already reads
# half the derate spread (about 30 ps) late. Aimed 15 ps after the early
# mean, the chains read 27 to 47 ps late at sign-off (runs 9 and 10: 46.5
# and 46.95 ps against 47.05). Aimed 5 ps after it (run 11, stopped after
# the tree), the long chains came earlier, but the three that hang one
# BUFx8 off a leaf net could not: they read 38.6 to 42.1 ps late at this
# stage, where run 10's such chains read 34 to 38 ps and then gained 6 to
# 10 ps up to the sign-off. The aim stays at 15 ps, and the leaf-net
# chains are what keeps the port skew near its limit.
set port_lag_ps   15.0
set group_size    12
set group_span_um 20.0
set group_master  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# ----------------------------------------------------------------------------- mean arrival
set fast_all {}
set slow_all {}
foreach pin [all_registers -clock clk -clock_pins] {
    set fast [sao_arrival $pin fast min]
    set slow [sao_arrival $pin slow min]
    if {$fast ne ""} { lappend fast_all $fast }
    if {$slow ne ""} { lappend slow_all $slow }
}
set mean_fast [expr {[tcl::mathop::+ {*}$fast_all] / double([llength $fast_all])}]
set mean_slow [expr {[tcl::mathop::+ {*}$slow_all] / double([llength $slow_all])}]

# ----------------------------------------------------------------------------- registers
set captures {}
foreach port [get_ports {smp_valid smp_data[*]}] {
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $endpoint]
        if {![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![sao_ungated [$clock_pin getNet]]} continue
        dict lappend captures [$inst getName] $endpoint
    }
}

# Groups along the edge
set keyed {}
dict for {name endpoints} $captures {
    set inst [$block findInst $name]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend keyed [list $y $x $inst $endpoints]
}
set groups {}
set group {}
set group_low 0
foreach entry [lsort -integer -index 0 $keyed] {
    set y [lindex $entry 0]
    if {[llength $group] == $group_size || ([llength $group] && $y - $group_low > $group_span_um * $dbu)} {
        lappend groups $group
        set group {}
    }
    if {![llength $group]} { set group_low $y }
    lappend group $entry
}
if {[llength $group]} { lappend groups $group }

# ----------------------------------------------------------------------------- chains
set ports {}
set emptied {}
set index 0
foreach group $groups {
    set sum_x 0
    set sum_y 0
    set sinks {}
    set endpoints {}
    foreach entry $group {
        lassign $entry y x inst ends
        incr sum_x $x
        incr sum_y $y
        lappend sinks [$inst findITerm CLK]
        lappend endpoints {*}$ends
    }
    dict set ports $index [dict create sinks $sinks endpoints $endpoints \
        x [expr {$sum_x / [llength $group]}] y [expr {$sum_y / [llength $group]}] \
        goal [expr {$mean_slow + $port_lag_ps}] offset 0.0 chain {} tap "" stages 0 length 0]
    incr index
}

set stage_slow [expr {1.7 * $stage_ps}]
set fixed_slow [expr {1.7 * $fixed_ps}]
for {set pass 0} {$pass < 3} {incr pass} {
    dict for {id port} $ports {
        dict with port {}
        set best ""
        foreach point $points {
            lassign $point net fast slow tap_x tap_y
            set route [list [list $tap_x $tap_y] [list $tap_x $y] [list $x $y]]
            set route_um [expr {[sao_route_length $route] / double($dbu)}]
            set count [sao_stage_count $route_um $segment_um]
            set predicted [expr {$slow + $fixed_slow + $count * $stage_slow + $offset}]
            set cost [expr {abs($predicted - $goal) + $length_weight * $route_um}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $route $route_um $count $predicted $slow]
            }
        }
        lassign $best cost net route route_um count predicted tap_slow

        foreach item $chain {
            lassign $item buffer output
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        foreach sink $sinks {
            set old [$sink getNet]
            if {$old eq "NULL"} continue
            $sink disconnect
            if {$pass == 0} { lappend emptied $old }
        }

        set new_chain {}
        set input_net $net
        set total [sao_route_length $route]
        for {set stage 0} {$stage < $count} {incr stage} {
            if {$stage == $count - 1} {
                set master $group_master
            } elseif {$stage == 0} {
                set master $tap_master
            } else {
                set master $chain_master
            }
            set buffer [odb::dbInst_create $block $master port_clkbuf_${id}_$stage]
            set output [odb::dbNet_create $block port_clk_${id}_$stage]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm Y] connect $output
            set along [expr {$count == 1 ? $total : $total * $stage / ($count - 1)}]
            lassign [sao_route_point $route $along] point_x point_y
            $buffer setLocation $point_x [expr {$point_y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend new_chain [list $buffer $output]
            set input_net $output
        }
        foreach sink $sinks { $sink connect $input_net }

        dict set ports $id chain     $new_chain
        dict set ports $id tap       [$net getName]
        dict set ports $id stages    $count
        dict set ports $id length    $route_um
        dict set ports $id predicted $predicted
        dict set ports $id tap_slow  $tap_slow
    }

    # Arrival, hold and the goal for the next pass
    estimate_parasitics -placement
    set per_stage {}
    dict for {id port} $ports {
        dict with port {}
        set values [lmap sink $sinks { sao_arrival [sao_sta_pin $sink] slow min }]
        lappend per_stage [list $stages [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $tap_slow}]]
    }
    lassign [sao_fit $per_stage] fixed_slow stage_slow
    dict for {id port} $ports {
        dict with port {}
        set clock_pins [lmap sink $sinks { sao_sta_pin $sink }]
        set fast_values [lmap pin $clock_pins { sao_arrival $pin fast min }]
        set slow_values [lmap pin $clock_pins { sao_arrival $pin slow min }]
        set clock_fast [expr {[tcl::mathop::+ {*}$fast_values] / double([llength $fast_values])}]
        set clock_slow [expr {[tcl::mathop::+ {*}$slow_values] / double([llength $slow_values])}]
        set hold 1e9
        foreach endpoint $endpoints { set hold [expr {min($hold, [get_property $endpoint slack_min])}] }
        dict set ports $id clock_fast $clock_fast
        dict set ports $id clock_slow $clock_slow
        dict set ports $id hold $hold
        dict set ports $id offset [expr {0.5 * ($clock_slow - $tap_slow - $fixed_slow - $stages * $stage_slow)}]
        dict set ports $id goal [expr {$mean_slow + $port_lag_ps}]
    }
}

# ----------------------------------------------------------------------------- empty leaves
set removed 0
set nets [lsort -unique $emptied]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend nets $input }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------- report
set report [open $::env(REPORTS_DIR)/port_clock_taps.txt w]
puts $report [format "Mean clock arrival of the sample-port registers, in ps, against the mean of all"]
puts $report [format "clk registers (%.1f fast, %.1f slow), with the worst hold slack on their port inputs" $mean_fast $mean_slow]
puts $report ""
puts $report [format "%5s %4s %-32s %7s %7s %7s %7s %7s %4s %6s" group regs tap fast offset slow offset hold bufs um]
dict for {id port} $ports {
    dict with port {
        puts $report [format "%5d %4d %-32s %7.1f %7.1f %7.1f %7.1f %7.1f %4d %6.1f" $id [llength $sinks] $tap \
            $clock_fast [expr {$clock_fast - $mean_fast}] $clock_slow [expr {$clock_slow - $mean_slow}] \
            $hold $stages $length]
    }
}
close $report
puts "port_clocks: [dict size $captures] sample-port registers in [dict size $ports] groups, $removed empty tree buffers removed"
