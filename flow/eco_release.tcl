# =============================================================================
# eco_release.tcl  Wires that the repair's route must not hold
# =============================================================================

# The repair removes the wires of the nets whose pins changed or moved (the
# touched nets) and routes them again with every other wire held as FIXED
# (eco_route.tcl). sao::released_nets names the further nets whose wires it
# removes as well, their guides kept, for a set of new, moved or resized
# cells: the nets of their row neighbours.

namespace eval sao {}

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
# neighbours (name -> net), disjoint from touched.
proc sao::released_nets {block changed touched} {
    return [dict create neighbours [sao::row_neighbours $block $changed $touched]]
}
