# =============================================================================
# port_skew.tcl  Sample-port clock chains held to the port skew limit
# =============================================================================

# The chains of port_clocks.tcl are aimed ahead of the mean clock arrival
# from placement estimates. With extracted parasitics run 7 read their
# registers up to 57.6 ps ahead of the mean at SS, against the limit of 5%
# of the period (47.05 ps). A chain whose registers come more than
# port_skew_ps ahead gets one BUFx4 in front of its last buffer, which adds
# about one stage. Arrivals are the slow corner's latest, as the limit is
# judged there. Returns the nets whose connections changed, or with apply 0
# the output nets of the chains that would get a stage, leaving the netlist.
proc sao::port_skew_repair {port_skew_ps {apply 1}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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

    set changed {}
    set added 0
    foreach inst [$block getInsts] {
        if {![string match port_clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set earliest ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
        if {$earliest eq "" || $mean - $earliest <= $port_skew_ps} continue
        if {!$apply} {
            lappend changed $net
            continue
        }

        # One stage in front of the chain's last buffer
        set input [[$inst findITerm A] getNet]
        # Names stay unique over the global-route and ECO rounds
        set serial $added
        while {[$block findInst "port_skew_$serial"] ne "NULL"} { incr serial }
        set name "port_skew_$serial"
        set buffer [odb::dbInst_create $block $master $name]
        set inner  [odb::dbNet_create $block "${name}_net"]
        $inner setSigType CLOCK
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $inner
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $inner
        set location [$inst getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        lappend changed $input $inner
        incr added
        puts [format "port_skew: %s registers %.1f ps ahead of the mean, one stage added" \
            [$net getName] [expr {$mean - $earliest}]]
    }
    if {$apply} {
        puts "port_skew: $added chains delayed, mean arrival [format %.1f $mean] ps"
    }
    return $changed
}
