# =============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# =============================================================================

# Sourced after global placement, ahead of the scan stitch. Every group holds
# the same cells. Gate inputs are tied to the group's tie cells, outputs are
# left open, and the gates are dont_touch. The two scan flops have D tied low,
# SE on scan_en, QN on a net of its own and SI free, so the stitch takes them
# into the chains like any other flop. Flops stay free of dont_touch, since
# the tree builder stops on a dont_touch sink (ODB-0370).

namespace eval spare {}

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the namespace
set spare::block [ord::get_db_block]
set spare::db    [ord::get_db]
set spare::dbu   [[$spare::db getTech] getDbUnitsPerMicron]
set block $spare::block
set db    $spare::db
set dbu   $spare::dbu

# ----------------------------------------------------------------------------- mix
# Role, master, and the tie of its inputs: NAND-type inputs low, NOR-type high
set spare::mix {
    tiehi       TIEHIx1_ASAP7_75t_L   -
    tielo       TIELOx1_ASAP7_75t_L   -
    nand2_0     NAND2x1_ASAP7_75t_L   lo
    nand2_1     NAND2x1_ASAP7_75t_L   lo
    nor2_0      NOR2x1_ASAP7_75t_L    hi
    nor2_1      NOR2x1_ASAP7_75t_L    hi
    inv_0       INVx1_ASAP7_75t_L     lo
    inv_1       INVx1_ASAP7_75t_L     lo
    aoi22       AOI22x1_ASAP7_75t_L   lo
    oai22       OAI22x1_ASAP7_75t_L   hi
    ao22        AO22x1_ASAP7_75t_L    lo
    nand3       NAND3x1_ASAP7_75t_L   lo
    nor3        NOR3x1_ASAP7_75t_L    hi
    xor2        XOR2x1_ASAP7_75t_L    lo
    buf         BUFx4_ASAP7_75t_L     lo
    delay_0     HB4xp67_ASAP7_75t_L   lo
    delay_1     HB4xp67_ASAP7_75t_L   lo
    flop_free   SDFHx1_ASAP7_75t_L    flop
    flop_gated  SDFHx1_ASAP7_75t_L    flop
}

set spare::width 0
foreach {role master tie} $spare::mix {
    set spare::width [expr {$spare::width + [[$db findMaster $master] getWidth]}]
}

# =============================================================================
# Sites
# =============================================================================

set spare::site   [[lindex [$block getRows] 0] getSite]
set spare::step   [$spare::site getWidth]
set spare::height [$spare::site getHeight]

# Fixed cells (taps, end caps, macros) and the groups already placed block a
# stretch of a row
set spare::taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spare::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free stretch of at least WIDTH nearest to X in ROW, as its start, or ""
proc spare::fit {row x width} {
    set box [$row getBBox]
    set y [$box yMin]
    set blocked [expr {[dict exists $spare::taken $y] ? [dict get $spare::taken $y] : {}}]
    set gaps {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        if {$x0 > $start} { lappend gaps [list $start $x0] }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} { lappend gaps [list $start [$box xMax]] }

    set origin [lindex [$row getOrigin] 0]
    set best ""
    foreach gap $gaps {
        lassign $gap x0 x1
        set low  [expr {$origin + int(ceil(double($x0 - $origin) / $spare::step)) * $spare::step}]
        set high [expr {$origin + int(floor(double($x1 - $width - $origin) / $spare::step)) * $spare::step}]
        if {$high < $low} continue
        set want [expr {$origin + round(double($x - $width / 2 - $origin) / $spare::step) * $spare::step}]
        set at   [expr {min(max($want, $low), $high)}]
        if {$best eq "" || abs($at - $want) < abs($best - $want)} { set best $at }
    }
    return $best
}

# Places the roles in one row, or in two rows where no row has room, as near
# to the point as the free sites allow. Returns a list of {row x roles}.
proc spare::spot {x y} {
    set rows [lrange [lsort -command [list spare::closer $x $y] [$spare::block getRows]] 0 39]
    set best ""
    foreach row $rows {
        set at [spare::fit $row $x $spare::width]
        if {$at eq ""} continue
        set cost [expr {abs($at + $spare::width / 2 - $x) + abs([[$row getBBox] yMin] + $spare::height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [list [list $row $at [spare::roles]]]]
        }
    }
    set half [spare::half_width]
    foreach row $rows {
        set above [spare::row_above $row]
        if {$above eq ""} continue
        set at  [spare::fit $row $x $half]
        set at2 [spare::fit $above $x [expr {$spare::width - $half}]]
        if {$at eq "" || $at2 eq ""} continue
        set cost [expr {abs($at + $half / 2 - $x) + abs($at2 + $half / 2 - $x) / 2
                        + abs([[$above getBBox] yMin] - $y) + 2 * $spare::step}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            lassign [spare::split] first second
            set best [list $cost [list [list $row $at $first] [list $above $at2 $second]]]
        }
    }
    if {$best eq ""} { error "spares: no room near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
    return [lindex $best 1]
}

proc spare::closer {x y a b} {
    set da [spare::row_distance $a $x $y]
    set db [spare::row_distance $b $x $y]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc spare::row_distance {row x y} {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    return [expr {$dx + abs([$box yMin] + $spare::height / 2 - $y)}]
}

proc spare::row_above {row} {
    set box [$row getBBox]
    foreach other [$spare::block getRows] {
        set obox [$other getBBox]
        if {[$obox yMin] == [$box yMax] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
            return $other
        }
    }
    return ""
}

proc spare::roles {} {
    set roles {}
    foreach {role master tie} $spare::mix { lappend roles $role }
    return $roles
}

# Ties and gates in the first row, buffers, delay cells and flops in the second
proc spare::split {} {
    set roles [spare::roles]
    set index [lsearch $roles buf]
    return [list [lrange $roles 0 [expr {$index - 1}]] [lrange $roles $index end]]
}

proc spare::half_width {} {
    set width 0
    foreach role [lindex [spare::split] 0] {
        foreach {name master tie} $spare::mix {
            if {$name eq $role} { set width [expr {$width + [[$spare::db findMaster $master] getWidth]}] }
        }
    }
    return $width
}

# =============================================================================
# Registers and clock branches
# =============================================================================

source $::env(SAO_ROOT)/scripts/scan_trace.tcl

proc spare::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare::registers {}
set spare::branches  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set port  [scan::clock_port [$inst findITerm CLK]]
    lassign [spare::centre $inst] x y
    lappend spare::registers [list $x $y $port [$clock getName] [$inst getName]]
    dict incr spare::branches [$clock getName]
}
set spare::roots [dict create clk [[$block findBTerm clk] getNet] fab_clk [[$block findBTerm fab_clk] getNet]]

proc spare::within {x y reach} {
    set near {}
    foreach register $spare::registers {
        lassign $register rx ry
        if {hypot($rx - $x, $ry - $y) <= $reach} { lappend near $register }
    }
    return $near
}

# Clock of a group's flops: the clock of its nearest register, and for the
# second flop the largest gated branch of that clock within reach
proc spare::clocks {x y reach} {
    set nearest ""
    foreach register $spare::registers {
        lassign $register rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$register] }
    }
    set port [lindex $nearest 3]
    set root [dict get $spare::roots $port]
    set gated ""
    foreach register [spare::within $x $y $reach] {
        lassign $register rx ry rport net
        if {$rport ne $port || $net eq [$root getName]} continue
        if {$gated eq "" || [dict get $spare::branches $net] > [dict get $spare::branches $gated]} { set gated $net }
    }
    if {$gated eq ""} { return [list $port $root $root] }
    return [list $port $root [$spare::block findNet $gated]]
}

# =============================================================================
# Group places
# =============================================================================

proc spare::um {value} { return [expr {round($value * $spare::dbu)}] }

set core [$block getCoreArea]
set macros {}
set small  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros [$inst getBBox]
    } else {
        lappend small [$inst getBBox]
    }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]

# The halo as the keep-out blockages over the macros give it, since the
# floorplan's variables do not reach this stage
set halo 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] > $row_bottom && [$box yMin] < $row_bottom} {
        set halo [expr {max($halo, $row_bottom - [$box yMin])}]
    }
}
set row_top    [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
set places {}

# Grid of about 40 um over the band south of the macro row
set pitch [spare::um 40]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {$row_bottom - $halo - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $pitch))}]
set lines   [expr {int(ceil(double($height) / $pitch))}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        lappend places grid [expr {[$core xMin] + $width * ($i + 0.5) / $columns}] \
            [expr {[$core yMin] + $height * ($j + 0.5) / $lines}]
    }
}

# Two in each pin channel, at one and two thirds of the row's height
set edges [lsort -integer -index 0 [lmap box $macros { list [$box xMin] [$box xMax] }]]
for {set i 1} {$i < [llength $edges]} {incr i} {
    set west [lindex $edges [expr {$i - 1}] 1]
    set east [lindex $edges $i 0]
    if {$east - $west < [spare::um 6]} continue
    foreach share {1 2} {
        lappend places channel [expr {($west + $east) / 2}] \
            [expr {$row_bottom + ($row_top - $row_bottom) * $share / 3}]
    }
}

# The area east of the row and west of the up-parameter macros, and one
# group under those macros
set east_edge   [lindex $edges end 1]
set small_west  [tcl::mathfunc::min {*}[lmap box $small { $box xMin }]]
set small_south [tcl::mathfunc::min {*}[lmap box $small { $box yMin }]]
set area_x0 [expr {$east_edge + $halo}]
set area_x1 [expr {$small_west - $halo}]
foreach share {1 3 5} {
    lappend places east [expr {($area_x0 + $area_x1) / 2}] \
        [expr {$row_bottom + ($row_top - $row_bottom) * $share / 6}]
}
lappend places up_params [expr {($small_west + [$core xMax]) / 2}] [expr {$small_south - [spare::um 14]}]

# One more at the centre of each unit whose control logic changes most often
proc spare::unit_centre {patterns} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach register $spare::registers {
        set name [lindex $register 4]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr sum_x [lindex $register 0]
                incr sum_y [lindex $register 1]
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "spares: no register matches $patterns" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set framing {}
foreach register $spare::registers {
    lassign $register x y port net name
    if {[string match u_input.* $name] && $net eq [[dict get $spare::roots clk] getName]} { lappend framing $name }
}
lappend places framing {*}[spare::unit_centre $framing]
lappend places merge   {*}[spare::unit_centre {u_merge.*}]
lappend places link_ec {*}[spare::unit_centre {u_output.g_link\[0\].* u_output.ec_*}]
lappend places link_sf {*}[spare::unit_centre {u_output.g_link\[1\].* u_output.sf_*}]
lappend places regs    {*}[spare::unit_centre {u_regs.*}]
lappend places ahb     {*}[spare::unit_centre {u_ahb.*}]

# =============================================================================
# Groups
# =============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set power  [$block findNet VDD]
set ground [$block findNet VSS]
set reach [spare::um 30]
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-9s %-10s %8s %8s  %-7s  %s" group region x_um y_um clock gated_branch]
set index 0
foreach {region x y} $places {
    set name [format spare_%02d $index]
    lassign [spare::clocks $x $y $reach] port root gated

    # Cells
    set cells {}
    foreach part [spare::spot $x $y] {
        lassign $part row at roles
        set box [$row getBBox]
        foreach role $roles {
            foreach {entry master tie} $spare::mix {
                if {$entry ne $role} continue
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
                $inst setOrient [$row getOrient]
                $inst setLocation $at [$box yMin]
                $inst setPlacementStatus FIRM
                dict set cells $role [list $inst $tie]
                set at [expr {$at + [[$inst getMaster] getWidth]}]
            }
        }
        dict lappend spare::taken [$box yMin] [list [lindex $part 1] $at]
    }

    # Supplies before dont_touch, since global_connect leaves dont_touch
    # cells unconnected
    dict for {role entry} $cells {
        foreach iterm [[lindex $entry 0] getITerms] {
            set type [$iterm getSigType]
            if {$type eq "POWER"} {
                $iterm connect $power
                $iterm setSpecial
            } elseif {$type eq "GROUND"} {
                $iterm connect $ground
                $iterm setSpecial
            }
        }
    }

    # Ties
    set low  [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    [[lindex [dict get $cells tielo] 0] findITerm L] connect $low
    [[lindex [dict get $cells tiehi] 0] findITerm H] connect $high

    dict for {role entry} $cells {
        lassign $entry inst tie
        if {$tie eq "-"} {
            $inst setDoNotTouch 1
            continue
        }
        if {$tie eq "flop"} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [expr {$role eq "flop_free" ? $root : $gated}]
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_${role}_qn]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [expr {$tie eq "lo" ? $low : $high}] }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    lassign [spare::centre [lindex [dict get $cells nand2_0] 0]] cx cy
    puts $report [format "%-9s %-10s %8.2f %8.2f  %-7s  %s" $name $region [expr {$cx / double($dbu)}] \
        [expr {$cy / double($dbu)}] $port [expr {$gated eq $root ? "-" : [$gated getName]}]]
    incr index
}
close $report
puts "spares: $index groups of [expr {[llength $spare::mix] / 3}] cells"
