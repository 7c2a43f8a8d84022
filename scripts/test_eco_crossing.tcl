# =============================================================================
# test_eco_crossing.tcl  A repair cell under a held wire of another net
# =============================================================================

# Run in openroad through the flow's environment (CHECK_ODB: the routed
# database that the repair starts from, 5_3_fillcell.odb; CHECK_REPORT).
#
# The case: a delay cell of the repair's master (HB4xp67) is placed where a
# signal wire of another net runs on M2 and one on M3 over its A pin, and
# is inserted as the repair inserts a delay cell, before a sink near it,
# between the two halves of an incremental global route.
# The repair's own selection (sao::released_nets, flow/eco_release.tcl)
# must release both crossing nets. The block is then cut down to a window
# of 10 um round the cell (the nets to route and the nets with a wire in the
# window kept whole, with all their cells), every wire that the selection does not release is held as FIXED,
# and the detailed router routes the rest, as eco_route.tcl does. The
# router's own design-rule check round the cell must then find no short,
# and every held wire must come back unchanged.
#
# The stage before the release of crossing wires fails this test on its
# selection items.

source $::env(SAO_ROOT)/flow/clock_wires.tcl
source $::env(SAO_ROOT)/flow/eco_release.tcl
set report_file $::env(CHECK_REPORT)
file delete -force $report_file
set report [open $report_file w]
set failures 0

proc result {ok text} {
    global report failures
    puts $report "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    flush $report
    if {!$ok} { incr failures }
}

proc finish {} {
    global report failures
    puts $report [expr {$failures ? "FAIL" : "PASS"}]
    close $report
    puts "test_eco_crossing: $::env(CHECK_REPORT)"
    exit 0
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster HB4xp67_ASAP7_75t_L]
result [expr {$master ne "NULL"}] "delay cell master HB4xp67_ASAP7_75t_L"
if {$master eq "NULL"} finish
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------- the spot
# Free stretches of each row, after the fillers are gone
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
set gaps {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict set orients $y [$row getOrient]
    set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set x [$box xMin]
    foreach span $spans {
        lassign $span x0 x1
        if {$x0 > $x} { dict lappend gaps $y [list $x $x0] }
        if {$x1 > $x} { set x $x1 }
    }
    if {[$box xMax] > $x} { dict lappend gaps $y [list $x [$box xMax]] }
}

# The A pin's box in the master (R0)
set pin_box {}
foreach mpin [[$master findMTerm A] getMPins] {
    foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M1"} continue
        set pin_box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
}
result [expr {[llength $pin_box] == 4}] "A pin of the delay cell on M1: $pin_box"
if {[llength $pin_box] != 4} finish
lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
set width [$master getWidth]

# Signal wire shapes (not clock, not special) on M2 and M3, binned by row
proc shapes_by_row {block layers row_height} {
    set rows {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layers} continue
                for {set r [expr {[$shape yMin] / $row_height}]} {$r <= [$shape yMax] / $row_height} {incr r} {
                    dict lappend rows $r [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                }
            }
        }
    }
    return $rows
}
set shapes [shapes_by_row $block {M2 M3} $row_height]

# The first place, row by row from the bottom and left to right, where a
# site-aligned cell in a free stretch has an M2 and an M3 wire of two other
# nets over its A pin
# CHECK_PLACE = "x y cell/pin" gives the place (dbu, a free one) and the
# sink instead of the search; the cell is a name or a pattern of string
# match on the name without escapes
set place [expr {[info exists ::env(CHECK_PLACE)] ? $::env(CHECK_PLACE) : ""}]
proc wires_over {shapes r a} {
    set over {}
    foreach shape [dict get $shapes $r] {
        lassign $shape layer sx0 sy0 sx1 sy1 name
        if {$sx1 <= [lindex $a 0] || $sx0 >= [lindex $a 2] || $sy1 <= [lindex $a 1] || $sy0 >= [lindex $a 3]} continue
        dict set over $layer $name
    }
    return $over
}
set spot {}
foreach y [lsort -integer [dict keys $gaps]] {
    if {$place ne "" && $y != [lindex $place 1]} continue
    set r [expr {$y / $row_height}]
    if {![dict exists $shapes $r]} continue
    foreach gap [dict get $gaps $y] {
        lassign $gap g0 g1
        # A row of orientation MX holds the cell mirrored in y
        if {[dict get $orients $y] eq "MX"} {
            set a_y0 [expr {$y + $row_height - $pin_y1}]
            set a_y1 [expr {$y + $row_height - $pin_y0}]
        } else {
            set a_y0 [expr {$y + $pin_y0}]
            set a_y1 [expr {$y + $pin_y1}]
        }
        for {set x $g0} {$x + $width <= $g1} {incr x $site_width} {
            if {$place ne "" && $x != [lindex $place 0]} continue
            set a [list [expr {$x + $pin_x0}] $a_y0 [expr {$x + $pin_x1}] $a_y1]
            set over [wires_over $shapes $r $a]
            if {[dict exists $over M2] && [dict exists $over M3] && [dict get $over M2] ne [dict get $over M3]} {
                set spot [list $x $y [dict get $over M2] [dict get $over M3]]
                break
            }
        }
        if {$spot ne ""} break
    }
    if {$spot ne ""} break
}
result [expr {$spot ne ""}] "a free place with an M2 and an M3 wire of other nets over the A pin: $spot"
if {$spot eq ""} finish
lassign $spot x y m2_net m3_net

# ----------------------------------------------------------------------------- the delay cell
# Inserted before the nearest input pin of a signal net (not clock, not the
# crossing nets), as the repair inserts one before a hold endpoint
set sink ""
set best 0
if {$place ne ""} {
    set pin [lindex $place 2]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        # A pattern of string match on the name without escapes, since
        # make expands a dollar sign in the environment
        set pattern [string range $pin 0 [expr {$slash - 1}]]
        foreach candidate [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$candidate getName]]]} {
                set inst $candidate
                break
            }
        }
    }
    if {$inst ne "NULL"} { set sink [$inst findITerm [string range $pin [expr {$slash + 1}] end]] }
    if {$sink eq "NULL"} { set sink "" }
}
foreach inst [expr {$place ne "" ? {} : [$block getInsts]}] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance > 20000 || ($sink ne "" && $distance >= $best)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getName] in [list $m2_net $m3_net] || [$net getWire] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set sink $iterm
        set best $distance
        break
    }
}
result [expr {$sink ne ""}] "a signal sink within 20 um"
if {$sink eq ""} finish
set old_net [$sink getNet]
set cell [odb::dbInst_create $block $master test_crossing_hold]
$cell setLocation $x $y
$cell setOrient [dict get $orients $y]
$cell setPlacementStatus PLACED
set new_net [odb::dbNet_create $block test_crossing_net]
$sink disconnect
$sink connect $new_net
[$cell findITerm A] connect $old_net
[$cell findITerm Y] connect $new_net
global_connect
global_route -end_incremental
set touched [dict create [$old_net getName] $old_net [$new_net getName] $new_net]
puts $report "case: [$master getName] at ($x, $y) dbu before [[$sink getInst] getName]/[[$sink getMTerm] getName]; M2 [string map {\\ {}} $m2_net], M3 [string map {\\ {}} $m3_net]"

# ----------------------------------------------------------------------------- the repair's selection
set released [sao::released_nets $block [list $cell] $touched]
set names {}
foreach key {neighbours crossing} {
    if {[dict exists $released $key]} {
        foreach name [dict keys [dict get $released $key]] { dict set names $name $key }
    }
}
foreach name [list $m2_net $m3_net] {
    result [dict exists $names $name] "the wire of [string map {\\ {}} $name] over the A pin is released\
        ([expr {[dict exists $names $name] ? [dict get $names $name] : {held}}])"
}
puts $report "released: [dict size $names] nets beside the 2 touched ones"

# ----------------------------------------------------------------------------- the cut-down block
# Kept whole: the routed nets (their wires removed, as the repair removes
# them) and every net with a wire shape within 10 um of the delay cell
# (its wire held), with all their cells, and every cell in that window.
# Every other net loses its wire and its pins, and cells on no kept net
# outside the window go, so that the router sees a small block in which
# each held net still has all its pins.
set window 10000
set wx0 [expr {$x - $window}]
set wy0 [expr {$y - $window}]
set wx1 [expr {$x + $width + $window}]
set wy1 [expr {$y + $row_height + $window}]
proc in_window {wire x0 y0 x1 y1} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                return 1
            }
        }
    }
    return 0
}
set routed [dict merge $touched $names]
set keep {}
set held_nets {}
set dropped_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $routed $name]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    } elseif {$wire ne "NULL" && [in_window $wire $wx0 $wy0 $wx1 $wy1]} {
        lappend held_nets $net
    } else {
        continue
    }
    foreach iterm [$net getITerms] { dict set keep [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
        dict set keep [$inst getName] 1
    }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set kept_nets [dict merge $routed]
foreach net $held_nets { dict set kept_nets [$net getName] 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept_nets [$net getName]]} continue
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] { $iterm disconnect }
    foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
    incr dropped_nets
}
set removed_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed_cells
}
puts $report "cut-down block: [llength [$block getInsts]] cells kept, $removed_cells removed;\
    [llength $held_nets] wires held, [dict size $routed] nets to route, $dropped_nets nets emptied"

# ----------------------------------------------------------------------------- route
# The touched nets have the guides of the incremental global route, the
# released ones their old guides, as in the repair
set held [sao::hold_wires $held_nets]
detailed_route -output_drc $::env(CHECK_REPORT).route_drc.rpt -verbose 1
set changed [sao::release_wires $held]
result [expr {[llength $changed] == 0}] "held wires changed by the route: [llength $changed] of [dict size $held]"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    result [expr {[$net getWire] ne "NULL"}] "touched net [string map {\\ {}} $name] has a wire"
}

# ----------------------------------------------------------------------------- check
# The router's own design-rule check over the delay cell and 2 um round it
set box [$cell getBBox]
set check_file $::env(CHECK_REPORT).check_drc.rpt
drt::check_drc -box [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
    [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]] -output_file $check_file
set text [read [set file [open $check_file]]]
close $file
set shorts [regexp -all -line {^violation type: Short} $text]
set markers [regexp -all -line {^violation type:} $text]
result [expr {$shorts == 0}] "shorts within 2 um of the delay cell: $shorts (markers of any type $markers)"
finish
