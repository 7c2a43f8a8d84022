# =============================================================================
# bad_spares.tcl  Damages the spare cells in a copy of a database
# =============================================================================

# BAD_CASE names the damage, BAD_ODB the copy to write. CHECK_ODB is the
# database to start from.

source $::env(SAO_ROOT)/scripts/scan_trace.tcl

read_db $::env(CHECK_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "bad_spares: no cell $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate output above a clock pin, or "" on the ungated tree
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Runs an edit with dont_touch lifted from the given cells and nets, and
# puts it back, since the database refuses to edit a dont_touch object
proc touching {objects body} {
    set held [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held { $object setDoNotTouch 0 }
    uplevel 1 $body
    foreach object $held { $object setDoNotTouch 1 }
}

# Nearest register (not a spare) to a cell, optionally only those whose
# clock comes from one port
proc nearest_register {inst {port ""}} {
    lassign [centre $inst] x y
    set best ""
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} continue
        if {$port ne "" && [scan::clock_port [$other findITerm CLK]] ne $port} continue
        lassign [centre $other] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    if {$best eq ""} { error "bad_spares: no register near [$inst getName]" }
    return [lindex $best 1]
}

# Takes a flop out of its chain and joins its neighbours, as an ECO that
# uses the flop would
proc unchain {inst} {
    set si [$inst findITerm SI]
    set feed [$si getNet]
    set qn [[$inst findITerm QN] getNet]
    if {$feed eq "NULL" || $qn eq "NULL"} { error "bad_spares: [$inst getName] is not chained" }
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    foreach bterm [$qn getBTerms] {
        $bterm disconnect
        $bterm connect $feed
    }
    $si disconnect
}

# ----------------------------------------------------------------------------- group to damage
# The first group whose gated flop sits below a clock gate
set groups [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_[0-9]+)_flop_gated$} [$inst getName] -> group] ? $group : [continue]}
}]]
set group ""
foreach candidate $groups {
    if {[gate_above [[spare ${candidate}_flop_gated] findITerm CLK]] ne ""} { set group $candidate; break }
}
if {$group eq ""} { error "bad_spares: no spare flop below a clock gate" }
puts "bad_spares: $::env(BAD_CASE) on $group"

switch $::env(BAD_CASE) {
    cell_deleted {
        set gate [spare ${group}_nand3]
        $gate setDoNotTouch 0
        touching [list [$block findNet ${group}_lo]] { odb::dbInst_destroy $gate }
    }
    input_open {
        set gate [spare ${group}_nor2_1]
        touching [list $gate [$block findNet ${group}_hi]] { [$gate findITerm A] disconnect }
    }
    input_on_other_tie {
        set gate [spare ${group}_nand2_1]
        set other [lindex $groups [expr {([lsearch $groups $group] + 1) % [llength $groups]}]]
        set pin [$gate findITerm A]
        touching [list $gate [$block findNet ${group}_lo] [$block findNet ${other}_lo]] {
            $pin disconnect
            $pin connect [$block findNet ${other}_lo]
        }
    }
    input_on_register {
        set gate [spare ${group}_aoi22]
        set net [[[nearest_register $gate] findITerm D] getNet]
        set pin [$gate findITerm A1]
        touching [list $gate [$block findNet ${group}_lo]] {
            $pin disconnect
            $pin connect $net
        }
    }
    output_loaded {
        set gate [spare ${group}_nand2_0]
        set net [[[nearest_register $gate] findITerm D] getNet]
        touching [list $gate] { [$gate findITerm Y] connect $net }
    }
    group_moved {
        set height [[[lindex [$block getRows] 0] getSite] getHeight]
        foreach inst [$block getInsts] {
            if {![string match ${group}_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $height}]
            $inst setPlacementStatus FIRM
        }
    }
    dont_touch_cleared {
        [spare ${group}_oai22] setDoNotTouch 0
    }
    group_removed {
        # The group whose loss leaves a register farthest from the others
        set boxes {}
        foreach inst [$block getInsts] {
            if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> owner]} continue
            set box [$inst getBBox]
            if {![dict exists $boxes $owner]} {
                dict set boxes $owner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            lassign [dict get $boxes $owner] x0 y0 x1 y1
            dict set boxes $owner [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        set loss {}
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            lassign [centre $inst] x y
            set first  {Inf -}
            set second Inf
            dict for {owner box} $boxes {
                lassign $box x0 y0 x1 y1
                set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
                set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance < [lindex $first 0]} {
                    set second [lindex $first 0]
                    set first [list $distance $owner]
                } elseif {$distance < $second} {
                    set second $distance
                }
            }
            set owner [lindex $first 1]
            if {![dict exists $loss $owner] || $second > [dict get $loss $owner]} { dict set loss $owner $second }
        }
        lassign [lsort -real -decreasing -stride 2 -index 1 $loss] group worst
        puts [format "bad_spares: removing %s leaves a register %.2f um from the next group" $group [expr {$worst / $dbu}]]
        if {$worst <= 30 * $dbu} { error "bad_spares: no group whose loss puts a register beyond 30 um" }
        foreach role {flop_free flop_gated} { unchain [spare ${group}_$role] }
        set nets [lmap kind {lo hi flop_free_qn flop_gated_qn} {
            set net [$block findNet ${group}_$kind]
            expr {$net eq "NULL" ? [continue] : $net}
        }]
        foreach net $nets { $net setDoNotTouch 0 }
        foreach inst [$block getInsts] {
            if {[string match ${group}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net $nets { odb::dbNet_destroy $net }
    }
    flop_unchained {
        unchain [spare ${group}_flop_gated]
    }
    scan_enable_moved {
        set pin [[spare ${group}_flop_free] findITerm SE]
        $pin disconnect
        $pin connect [scan::inner_net [$block findBTerm test_mode]]
    }
    flop_ungated {
        set free [[[spare ${group}_flop_free] findITerm CLK] getNet]
        set pin [[spare ${group}_flop_gated] findITerm CLK]
        $pin disconnect
        $pin connect $free
    }
    flop_on_fab_clk {
        set flop [spare ${group}_flop_free]
        set leaf [[[nearest_register $flop fab_clk] findITerm CLK] getNet]
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $leaf
    }
    flop_clock_delayed {
        # Three delay cells between the gated flop and its leaf
        set flop [spare ${group}_flop_gated]
        set pin [$flop findITerm CLK]
        set net [$pin getNet]
        $pin disconnect
        lassign [$flop getLocation] x y
        set master [$db findMaster HB4xp67_ASAP7_75t_L]
        for {set index 0} {$index < 3} {incr index} {
            set cell [odb::dbInst_create $block $master bad_spares_delay_$index]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block bad_spares_delay_$index]
            [$cell findITerm Y] connect $net
        }
        $pin connect $net
    }
    default {
        error "bad_spares: unknown case $::env(BAD_CASE)"
    }
}

write_db $::env(BAD_ODB)
