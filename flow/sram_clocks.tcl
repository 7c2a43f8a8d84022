# =============================================================================
# sram_clocks.tcl  SRAM clock pins hung on the register tree
# =============================================================================

set block [ord::get_db_block]

# Each SRAM gets a clock buffer of its own, fed from the ungated register
# tree. The SRAM clock must come about 25 ps ahead of the earliest flop that
# launches into any of its inputs, which meets its 50 ps input hold at the
# fast corner without hold buffers and costs the short station paths 25 ps
# of setup. The buffer sits beside the driver of the tree net it taps and
# drives the wire to the SRAM, so the tapped net keeps its own timing. Only
# nets within 50 um count, since a long wire from a net near the root makes
# the delay unpredictable. The delay from tap to SRAM is first estimated,
# then measured, and each SRAM chooses its tap again from the measurement,
# three times. Arrivals are the slow corner's.
set lead_ps      25.0
set base_ps      18.0
set wire_ps_um   0.35
set distance_tie 0.05
set reach_um     50.0

proc sao_finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc sao_launch_arrivals {macro} {
    set starts {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[llength [get_cells -quiet -of_objects $start]] == 0} continue
            dict set starts [get_full_name $start] $start
        }
    }
    set arrivals {}
    foreach start [dict values $starts] {
        set arrival [get_property $start arrival_max_rise]
        if {[sao_finite $arrival]} { lappend arrivals $arrival }
    }
    return $arrivals
}

# True where the net is reached from the clk port through buffers only
proc sao_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc sao_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Clock tree nets with their arrival and driver location
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] || ![sao_ungated $net]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {![sao_finite $arrival]} continue
        lappend taps [list $net $arrival {*}[sao_centre $iterm]]
    }
}
puts "post_cts: [llength $taps] ungated tree nets"

# Launch times, and one buffer and net for each SRAM
set srams {}
set index 0
foreach entry $::sao_sram_clocks {
    set macro [lindex $entry 0]
    set arrivals [sao_launch_arrivals $macro]
    if {[llength $arrivals] == 0} { error "post_cts: no clocked launch point found for $macro" }
    set inst   [$block findInst $macro]
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net    [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    dict set srams $macro [dict create buffer $buffer earliest [tcl::mathfunc::min {*}$arrivals] \
        base $base_ps tap "" predicted 0 distance 0]
    incr index
}

for {set pass 0} {$pass < 3} {incr pass} {
    dict for {macro sram} $srams {
        lassign [sao_centre [[$block findInst $macro] findITerm clk]] x y
        set goal [expr {[dict get $sram earliest] - $lead_ps}]
        set best ""
        for {set reach $reach_um} {$best eq ""} {set reach [expr {2 * $reach}]} {
            foreach tap $taps {
                lassign $tap net arrival tap_x tap_y
                set distance  [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
                if {$distance > $reach} continue
                set predicted [expr {$arrival + [dict get $sram base] + $wire_ps_um * $distance}]
                set cost [expr {abs($predicted - $goal) + $distance_tie * $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $predicted $distance $tap_x $tap_y]
                }
            }
        }
        lassign $best cost net predicted distance tap_x tap_y
        set buffer [dict get $sram buffer]
        set input  [$buffer findITerm A]
        $input disconnect
        $input connect $net
        $buffer setLocation $tap_x [expr {$tap_y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set srams $macro tap [$net getName]
        dict set srams $macro predicted $predicted
        dict set srams $macro distance $distance
    }
    estimate_parasitics -placement
    dict for {macro sram} $srams {
        set clock [get_property [get_pins $macro/clk] arrival_max_rise]
        dict set srams $macro clock $clock
        dict set srams $macro base [expr {[dict get $sram base] + $clock - [dict get $sram predicted]}]
    }
}

set report [open $::env(REPORTS_DIR)/sram_clock_taps.txt w]
puts $report [format "%-56s %-32s %10s %10s %8s %8s" macro tap launch_ps clock_ps lead_ps um]
dict for {macro sram} $srams {
    dict with sram {
        puts $report [format "%-56s %-32s %10.1f %10.1f %8.1f %8.1f" \
            $macro $tap $earliest $clock [expr {$earliest - $clock}] $distance]
    }
}
close $report
write_db $::env(RESULTS_DIR)/4_1_taps.odb
