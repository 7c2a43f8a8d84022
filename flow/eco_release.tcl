# =============================================================================
# eco_release.tcl  Wires that the repair's route must not hold
# =============================================================================

# The repair removes the wires of the nets whose pins changed or moved (the
# touched nets) and routes them again with every other wire held as FIXED
# (eco_route.tcl). sao::released_nets names the further nets whose wires it
# removes as well, their guides kept, for a set of new, moved or resized
# cells: the nets of their row neighbours, and the nets whose wires cross
# them.

# ----------------------------------------------------------------------------- crossing wires
# A held wire that crosses a new or moved cell, on the layers of
# that cell's pin access (M1 to M3 and the cuts between them), leaves the
# router a pin whose access lands on a wire that it may not move, and the
# router can then stack the pin's vias on that wire without a marker.
# Every such wire is therefore released (removed, its guides kept) and routed again with the
# touched nets.

namespace eval sao {}

# Layers of pin access: metal M1 to M3, and a via whose bottom layer is one
# of them
set sao::access_layers {M1 M2 M3}

# Each cell's box, widened on both sides by the margin (database units),
# so that a via landing just past the cell's edge counts
proc sao::access_boxes {insts margin} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] \
            [expr {[$box xMax] + $margin}] [$box yMax] [$inst getName]]
    }
    return $boxes
}

# Nets, other than those in the dict skip and the special nets, that have a
# wire shape on an access layer overlapping one of the boxes (their edges
# touching counts). Returns a dict of net name -> {net cell}, the cell being
# the first one found under the wire.
proc sao::crossing_nets {block boxes skip} {
    set bin 5000
    set bins {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins "$bx,$by" $box
            }
        }
    }
    set crossing {}
    if {[dict size $bins] == 0} { return $crossing }
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $skip $name]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set found ""
        $path_itr begin $wire
        while {$found eq "" && [$path_itr getNextPath $path]} {
            while {$found eq "" && [$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $sao::access_layers} continue
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                for {set bx [expr {$x0 / $bin}]} {$found eq "" && $bx <= $x1 / $bin} {incr bx} {
                    for {set by [expr {$y0 / $bin}]} {$found eq "" && $by <= $y1 / $bin} {incr by} {
                        if {![dict exists $bins "$bx,$by"]} continue
                        foreach box [dict get $bins "$bx,$by"] {
                            lassign $box bx0 by0 bx1 by1 cell
                            if {$x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} continue
                            set found $cell
                            break
                        }
                    }
                }
            }
        }
        if {$found ne ""} { dict set crossing $name [list $net $found] }
    }
    return $crossing
}

# ----------------------------------------------------------------------------- row neighbours
# The router works out pin access again for a cell whose neighbour is new
# or moved, and an untouched wire could then end on a pin that has no
# access point left. The signal nets of the cells within four sites of a
# changed cell in its row are therefore routed again as well; clock nets
# keep their wires, so that the tree stays as built. This does not cover
# the stops seen so far: the lab on run 10's database stopped with DRT-1231
# on u_regs.active_bitcost[64]/D (as run 8 did) and then on
# u_regs.g_staging[2].value[12]/SE, and neither cell had a new or moved
# cell beside it in its row (the hold buffer beside the first, hold17856,
# is in the routed database before the ECO). run.sh retries such stops.
proc sao::row_neighbours {block changed touched} {
    set gap [expr {4 * [[lindex [$block getRows] 0] getSpacing]}]
    set names {}
    foreach inst $changed { dict set names [$inst getName] 1 }
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours {}
    foreach cell $changed {
        set box [$cell getBBox]
        set y [$box yMin]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {![dict exists $rows $y]} continue
        foreach entry [dict get $rows $y] {
            lassign $entry xmin xmax inst
            if {$xmax < $x0 - $gap || $xmin > $x1 + $gap} continue
            if {[dict exists $names [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} continue
                if {[dict exists $touched [$net getName]]} continue
                dict set neighbours [$net getName] $net
            }
        }
    }
    return $neighbours
}

# ----------------------------------------------------------------------------- both
# changed: the new, moved and resized cells; touched: a dict of the nets
# whose wires the repair removes anyway (name -> net). Returns a dict with
# neighbours (name -> net) and crossing (name -> {net cell}), disjoint from
# each other and from touched. A crossing wire of a clock net is released
# too: its guides stay, and the clock readings after the route judge it.
proc sao::released_nets {block changed touched} {
    set neighbours [sao::row_neighbours $block $changed $touched]
    set margin [[lindex [$block getRows] 0] getSpacing]
    set crossing [sao::crossing_nets $block [sao::access_boxes $changed $margin] \
        [dict merge $touched $neighbours]]
    return [dict create neighbours $neighbours crossing $crossing]
}
