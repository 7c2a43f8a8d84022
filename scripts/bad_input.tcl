# =============================================================================
# bad_input.tcl  Breaks one floorplan target in a copy of a database
# =============================================================================

# BAD_CASE names the fault, BAD_ODB the copy to write. CHECK_ODB is the
# database to start from.

source $::env(SAO_ROOT)/flow/macro_row.tcl
source $::env(SAO_ROOT)/scripts/scan_trace.tcl

read_db $::env(CHECK_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [sao::dbu]
set die   [$block getDieArea]

proc first_row_macro {} {
    return [[ord::get_db_block] findInst [lindex [sao::row_pairs [sao::find_macros [ord::get_db_block]]] 0 0]]
}

switch $::env(BAD_CASE) {
    macro_flipped {
        set inst [first_row_macro]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    macro_swapped {
        set pairs [sao::row_pairs [sao::find_macros $block]]
        set west [$block findInst [lindex $pairs 0 0]]
        set east [$block findInst [lindex $pairs 1 0]]
        set west_location [$west getLocation]
        set east_location [$east getLocation]
        foreach inst [list $west $east] { $inst setPlacementStatus PLACED }
        $west setLocation {*}$east_location
        $east setLocation {*}$west_location
        foreach inst [list $west $east] { $inst setPlacementStatus FIRM }
    }
    macro_overlap {
        set pairs [sao::row_pairs [sao::find_macros $block]]
        set east [$block findInst [lindex $pairs 0 1]]
        set west [$block findInst [lindex $pairs 0 0]]
        $east setPlacementStatus PLACED
        $east setLocation [expr {[[$west getBBox] xMax] - 1000}] [lindex [$east getLocation] 1]
        $east setPlacementStatus FIRM
    }
    pin_moved {
        set bterm [$block findBTerm {smp_data[0]}]
        foreach pin [$bterm getBPins] {
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            set height [$box getDY]
            set width [$box getDX]
            set y [$box yMin]
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
        $pin setPlacementStatus PLACED
    }
    blockage_removed {
        set m7 [$tech findLayer M7]
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $m7} {
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    }
    shape_on_track {
        # An M7 strap of VDD right on the reserved track at x = 0.016 + 0.192 * 100
        set net  [$block findNet VDD]
        set wire [odb::dbSWire_create $net ROUTED]
        set x    [expr {round((0.016 + 0.192 * 100) * $dbu)}]
        odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x - 16}] [expr {[$die yMin] + 2000}] \
            [expr {$x + 16}] [expr {[$die yMin] + 6000}] STRIPE
    }
    signal_on_m8 {
        set net [lindex [lmap candidate [$block getNets] {
            expr {[$candidate getSigType] eq "SIGNAL" ? $candidate : [continue]}
        }] 0]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire [$tech findLayer M8] 10000 10000 12000 10040 STRIPE
    }
    row_in_halo {
        set macro [[first_row_macro] getBBox]
        set row   [lindex [$block getRows] 0]
        set site  [$row getSite]
        odb::dbRow_create $block bad_input_row $site [expr {[$macro xMax] + 108}] \
            [expr {[$macro yMin] + 540}] R0 HORIZONTAL 10 [$site getWidth]
    }
    unscanned_flop {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set name [$inst getName]
                set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
                set location [$inst getLocation]
                set status [$inst getPlacementStatus]
                odb::dbInst_destroy $inst
                set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
                foreach pin {CLK D QN} net $nets {
                    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
                }
                $flop setLocation {*}$location
                $flop setPlacementStatus $status
                break
            }
        }
    }
    chain_broken {
        # The second flop of chain 1 takes its scan data from scan_in[1] too,
        # which forks the chain
        set first [lindex [scan::si_loads [scan::inner_net [$block findBTerm {scan_in[1]}]]] 0]
        set second [lindex [scan::si_loads [[$first findITerm QN] getNet]] 0]
        set si [$second findITerm SI]
        $si disconnect
        $si connect [[$first findITerm SI] getNet]
    }
    slvt_heavy {
        set count 0
        set half [expr {[llength [$block getInsts]] / 2}]
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name] || [string match SDF* $name] ||
                [string match ICG* $name] || [string match TAP* $name]} continue
            set swap [$db findMaster [string range $name 0 end-1]SL]
            if {$swap eq "NULL"} continue
            $inst swapMaster $swap
            incr count
            if {$count > $half} break
        }
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL"} { $pin disconnect; break }
        }
    }
    cells_added {
        set master [$db findMaster BUFx12f_ASAP7_75t_L]
        set core   [$block getCoreArea]
        set goal   [expr {0.03 * [$core dx] * [$core dy]}]
        set area   [expr {double([$master getWidth]) * [$master getHeight]}]
        for {set index 0} {$index * $area < $goal} {incr index} {
            odb::dbInst_create $block $master "bad_input_$index"
        }
    }
    die_stretched {
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 5400}] [$die yMax]]
    }
    default {
        error "bad_input: unknown case $::env(BAD_CASE)"
    }
}

write_db $::env(BAD_ODB)
