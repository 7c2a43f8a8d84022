# =============================================================================
# post_cts.tcl  SRAM clocks, propagated constraints and repair
# =============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------- SRAM clocks
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net one stage above the leaf that clocks its address station (for a
# gated station, the gate's input). The SRAM then sees about the station's
# latency less the leaf stage and the wire of a shared leaf, which meets its
# 50 ps input hold without hold buffers; the address paths have setup slack
# to give. The arrivals are reported below.
proc sao_station_leaf {macro} {
    set counts {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![string match addr_in* $name] && $name ni {ce_in we_in}} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[catch { sta::sta_to_db_pin $start } clock_pin]} continue
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            dict incr counts [[$clock_pin getNet] getName]
        }
    }
    set best ""
    dict for {name count} $counts {
        if {$best eq "" || $count > [lindex $best 1]} { set best [list $name $count] }
    }
    return [lindex $best 0]
}

proc sao_feeding_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input {A CLK} {
            set pin [[$iterm getInst] findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [$pin getNet] }
        }
    }
    return $net
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set index 0
set ::sao_sram_taps {}
foreach entry $::sao_sram_clocks {
    lassign $entry macro root
    set inst [$block findInst $macro]
    set leaf [sao_station_leaf $macro]
    set tap  [$block findNet $root]
    if {$leaf ne ""} { set tap [sao_feeding_net [$block findNet $leaf]] }
    set clock_pin [$inst findITerm clk]
    $clock_pin connect $tap

    # The buffer goes into the pin channel, 3 um out from the clock pin
    lassign [$clock_pin getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set x [expr {$x / double($dbu) + 3.0 * $side}]
    set y [expr {$y / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$tap getName] \
        -load_pins [get_pins -of_objects [get_cells $macro] -filter "lib_pin_name == clk"] \
        -location [list $x $y] -buffer_name sram_clkbuf_$index -net_name sram_clk_$index
    lappend ::sao_sram_taps [list $macro $leaf]
    puts "post_cts: $macro clocked from [$tap getName] through sram_clkbuf_$index"
    incr index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------- constraints
# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------- SRAM clock report
set file [open $::env(REPORTS_DIR)/sram_clock_arrival.txt w]
puts $file [format "%-56s %12s %12s %10s" macro sram_ps station_ps ahead_ps]
foreach entry $::sao_sram_taps {
    lassign $entry macro leaf
    set sram [get_pins -of_objects [get_cells $macro] -filter "lib_pin_name == clk"]
    set sram_arrival [format %.1f [get_property $sram arrival_max_rise]]
    set station_arrival -
    if {$leaf ne ""} {
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set station_arrival [format %.1f [get_property $pin arrival_max_rise]]
                break
            }
        }
    }
    set ahead [expr {$station_arrival eq "-" ? "-" : [format %.1f [expr {$station_arrival - $sram_arrival}]]}]
    puts $file [format "%-56s %12s %12s %10s" $macro $sram_arrival $station_arrival $ahead]
}
close $file
