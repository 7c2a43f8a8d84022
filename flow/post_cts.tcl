# =============================================================================
# post_cts.tcl  SRAM clocks, propagated constraints and repair
# =============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------- constraints
# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------- SRAM clocks
# Each SRAM gets a clock buffer of its own beside its clock pin. It is fed
# from the clock tree net near the SRAM whose arrival, plus the buffer,
# comes closest to 25 ps ahead of the SRAM's address station. The early
# clock meets the SRAM's 50 ps input hold without hold buffers, and the
# address paths have the setup slack to give. Only nets of the ungated
# tree count, first within 60 um and then twice as far at each try, and
# each um of distance costs 2 ps in the choice so that the nearest fitting
# net wins.
set lead_ps        25.0
set buffer_ps      15.0
set distance_ps_um 2.0
set reach_um       60.0

proc sao_station_pins {macro} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![string match addr_in* $name] && $name ni {ce_in we_in}} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[llength [get_cells -quiet -of_objects $start]] == 0} continue
            dict set pins [get_full_name $start] $start
        }
    }
    return [dict values $pins]
}

# True where the net is reached from the clock port through buffers only
proc sao_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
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
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend taps [list $net $arrival {*}[sao_centre $iterm]]
    }
}

set report [open $::env(REPORTS_DIR)/sram_clock_taps.txt w]
puts $report [format "%-56s %-32s %10s %10s %8s" macro tap station_ps tap_ps um]
puts $report "ungated tree nets: [llength $taps]"
set index 0
foreach entry $::sao_sram_clocks {
    lassign $entry macro root
    set inst      [$block findInst $macro]
    set clock_pin [$inst findITerm clk]
    lassign [sao_centre $clock_pin] x y

    set arrivals {}
    foreach pin [sao_station_pins $macro] { lappend arrivals [get_property $pin arrival_max_rise] }
    if {[llength $arrivals] == 0} { error "post_cts: no address station found for $macro" }
    set station [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target  [expr {$station - $lead_ps - $buffer_ps}]

    set best ""
    for {set reach $reach_um} {$best eq "" && $reach <= 8 * $reach_um} {set reach [expr {2 * $reach}]} {
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set cost [expr {abs($arrival + $distance_ps_um * $distance - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
        }
    }
    if {$best eq ""} { error "post_cts: no ungated clock net near $macro" }
    lassign $best cost tap arrival distance

    # The buffer goes into the pin channel, 3 um out from the clock pin
    set box  [$inst getBBox]
    set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net    [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation [expr {$x + $side * 3 * $dbu}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-56s %-32s %10.1f %10.1f %8.1f" $macro [$tap getName] $station $arrival $distance]
    incr index
}
close $report
estimate_parasitics -placement

# ----------------------------------------------------------------------------- repair
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

