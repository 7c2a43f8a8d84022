# =============================================================================
# clock_leaves.tcl  Long clock leaves cut into groups behind buffers
# =============================================================================

# A few leaves of the widest gated groups (the staged sample words, one
# window field) reach 40 um across. The router keeps leaf nets on the signal
# layers, and on M2 and M3 their resistance gave up to 290 ps of slew at the
# far registers (run 5). Each leaf whose worst register clock pin is slower
# than the limit is cut into groups of at most five registers within 15 um.
# Where the leaf is driven by a buffer, every group gets a copy of that
# buffer on the leaf's parent net, at the group's centre, so the registers
# keep their stage count; a buffer added below the leaf instead made them
# one stage late (run 6: 35 ps on the rate step register, 99 ps at FF on a
# staged sample word). A leaf driven by a clock gate or a port gets a BUFx4
# a group. Returns the nets whose connections changed.
proc sao::centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sao::split {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [sao::centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= 5 && max($width, $height) <= 15000} {
        return [list $iterms]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list $iterm {*}[sao::centre $iterm]]
    }
    set sorted [lmap entry [lsort -integer -index $index $keyed] { lindex $entry 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sao::split [lrange $sorted 0 [expr {$half - 1}]]] [sao::split [lrange $sorted $half end]]]
}

# Leaves whose worst register clock pin is slower than the limit, with that
# slew. Measured apart from the edit, since the edit needs placement
# parasitics (EST-0104 with global-route ones). A single register that the
# tree builder hung on a net of leaf buffers counts too: in run 8 one read
# 85 ps here and failed the sign-off's clock slew limit at TT.
proc sao::slow_clock_leaves {limit_ps} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set sinks 0
        set worst 0
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
                continue
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {![string match DFF* $cell] && ![string match SDF* $cell]} continue
            incr sinks
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driven && $worst > $limit_ps && $sinks >= 1} {
            lappend found [list [$net getName] $worst]
        }
    }
    return $found
}

proc sao::split_clock_leaves {leaves} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set changed {}
    set count 0
    set added 0
    foreach leaf $leaves {
        lassign $leaf name worst
        set net [$block findNet $name]
        set sinks {}
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match DFF* $cell] || [string match SDF* $cell]} { lappend sinks $iterm }
        }

        # Copy the leaf buffer where there is one
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set parent ""
        set group_master $master
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm A] getNet]
            set group_master [$driver getMaster]
        }

        set groups [sao::split $sinks]
        foreach group $groups {
            while {[$block findInst "clock_split_$count"] ne "NULL"} { incr count }
            set buffer [odb::dbInst_create $block $group_master "clock_split_$count"]
            set inner  [odb::dbNet_create $block "clock_split_net_$count"]
            $inner setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [sao::centre $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                $iterm disconnect
                $iterm connect $inner
            }
            if {$parent ne ""} {
                [$buffer findITerm A] connect $parent
            } else {
                [$buffer findITerm A] connect $net
            }
            [$buffer findITerm Y] connect $inner
            set x [expr {$sum_x / [llength $group] / $site_width * $site_width}]
            $buffer setLocation $x [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend changed $inner
            incr count
            incr added
        }
        # A copied leaf buffer left without loads goes
        set mode "buffers below"
        if {$parent ne ""} {
            set mode "copies of [[$driver getMaster] getName]"
            lappend changed $parent
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            } else {
                lappend changed $net
            }
        } else {
            lappend changed $net
        }
        puts [format "clock_leaves: %s (%d registers, %.0f ps) split into %d groups, %s" \
            $name [llength $sinks] $worst [llength $groups] $mode]
    }
    puts "clock_leaves: $added clock buffers added on [llength $leaves] leaves"
    return $changed
}
