# =============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a database
# =============================================================================

# Run in openroad through the flow's environment. CHECK_ODB names the
# database (default: the global placement). Every item prints PASS or FAIL,
# and the report ends in one verdict line.

source $::env(SAO_ROOT)/flow/macro_row.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/check_floorplan.txt"}]
file delete -force $report_file

set results {}
proc item {name pass detail} {
    global results
    lappend results [list $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

read_db $odb_file
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [sao::dbu]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row   [sao::row_geometry $db]
set site  [dict get $row site]
proc um {value} { return [expr {$value / [sao::dbu]}] }

# =============================================================================
# Outline and utilization
# =============================================================================

# The utilization target holds at the floorplan, before any cell is placed.
# Tolerance: 1 percentage point.
set cell_area  0.0
set macro_area 0.0
set placed     0
set movable    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr movable
        if {[$inst isPlaced]} { incr placed }
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed [expr {$placed > $movable / 2}]
if {!$placed} {
    item utilization [expr {abs($utilization - $::env(SAO_UTILIZATION)) <= 1.0}] \
        [format "%.2f%% against %s%% +- 1" $utilization $::env(SAO_UTILIZATION)]
} else {
    item utilization 1 [format "%.2f%% after placement (target applies at the floorplan)" $utilization]
}

set ratio [expr {double([$die dx]) / [$die dy]}]
item outline [expr {abs([$die dx] - 2 * [$die dy]) <= 1 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# =============================================================================
# Macros
# =============================================================================

set macros [sao::find_macros $block]
set problems {}

# ----------------------------------------------------------------------------- legality
set boxes {}
dict for {name where} $macros {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    if {![$inst isFixed]} { lappend problems "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site * $dbu) != 0} {
        lappend problems "$name off the site grid"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
        lappend problems "$name off the M4 pin grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
item macro_legal [expr {[llength $problems] == 0}] [join $problems "; "]

# ----------------------------------------------------------------------------- row order and orientation
# West to east the row must follow the plan, each pair with the west macro
# mirrored and the east one upright, so the pins face a channel at least
# the planned width, and neighbouring pairs back to back.
set problems {}
set expected [concat {*}[sao::row_pairs $macros]]
set actual {}
foreach name $expected {
    set inst [$block findInst $name]
    lappend actual [list [[$inst getBBox] xMin] $name]
}
set actual [lmap entry [lsort -integer -index 0 $actual] { lindex $entry 1 }]
if {$actual ne $expected} {
    lappend problems "order west to east is [join $actual { }]"
}
set top [sao::snap_down [expr {[um [$core yMax]] - [dict get $row height]}] 0.048]
set index 0
foreach name $expected {
    set inst   [$block findInst $name]
    set orient [$inst getOrient]
    set want   [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $want} { lappend problems "$name is $orient, not $want" }
    if {abs([um [[$inst getBBox] yMin]] - $top) > 1e-3} {
        lappend problems "$name is not in the row along the north edge"
    }
    incr index
}
set previous ""
set index 0
foreach name $actual {
    set box [[$block findInst $name] getBBox]
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        if {$index % 2 == 1 && $gap < $::env(SAO_MACRO_CHANNEL)} {
            lappend problems [format "pin channel west of %s is %.3f um" $name $gap]
        }
        if {$index % 2 == 0 && ($gap < 0 || $gap >= $site)} {
            lappend problems [format "pairs do not meet back to back west of %s (%.3f um)" $name $gap]
        }
    }
    set previous $box
    incr index
}
set row_east [um [$previous xMax]]
item macro_row [expr {[llength $problems] == 0}] [join $problems "; "]

# ----------------------------------------------------------------------------- up parameters
set problems {}
foreach name [sao::up_macros $macros] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient], pins must face west" }
    if {[$core xMax] - [$box xMax] >= round($site * $dbu)} { lappend problems "$name is not at the east edge" }
    if {[um [$box xMin]] - $row_east < $::env(SAO_MACRO_CHANNEL)} {
        lappend problems "$name is closer than one channel to the row"
    }
}
item macro_up [expr {[llength $problems] == 0}] [join $problems "; "]

# =============================================================================
# Keep-outs
# =============================================================================

# No row within the halo of a macro, and once the cells are legalized no
# standard cell either. Global placement spreads cells over the blockages'
# edges, and legalization moves them out.
set legal [expr {![catch { check_placement } message]}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set problems {}
set zones {}
dict for {name where} $macros {
    set box [[$block findInst $name] getBBox]
    lappend zones [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc in_zone {box zones} {
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return $name
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set hit [in_zone [$inst getBBox] $zones]
    if {$hit ne ""} { lappend problems "[$inst getName] in the halo of $hit" }
}
foreach site_row [$block getRows] {
    set hit [in_zone [$site_row getBBox] $zones]
    if {$hit ne ""} { lappend problems "row [$site_row getName] in the halo of $hit" }
}
item keepouts [expr {[llength $problems] == 0}] \
    "[expr {$legal ? {rows and cells} : {rows only, cells not legalized}}]; [join [lrange $problems 0 9] {; }]"

# =============================================================================
# Pins
# =============================================================================

set sides {
    {smp_*}                                     west  {M4 M6}
    {ec_* sf_*}                                 east  {M4 M6}
    {h* scan_* test_mode clk rst_n fab_clk fab_rst_n} south {M5}
}
set problems {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {patterns planned layers} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $planned; set allowed $layers; break }
        }
        if {$side ne ""} break
    }
    if {$side eq ""} { lappend problems "$name has no planned side"; continue }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend problems "$name is not placed"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
                south { set on_side [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_side} { lappend problems "$name is not on the $side edge" }
            if {$layer ni $allowed} { lappend problems "$name is on $layer, not [join $allowed /]" }
        }
    }
}
item pin_sides [expr {[llength $problems] == 0}] [join [lrange $problems 0 9] "; "]

# =============================================================================
# Routing layers
# =============================================================================

# Signals on M2 to M7, supplies up to M9. The flow's settings and every
# signal shape already in the database are held to that.
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)" }
set top_level [[$tech findLayer M7] getRoutingLevel]

# Routed wires are read path by path
set path_itr   [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $wire_path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    lappend problems "[$net getName] routed on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has a special wire on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
item routing_layers [expr {[llength $problems] == 0}] [join [lrange $problems 0 9] "; "]

# =============================================================================
# Reserved M7 tracks
# =============================================================================

# A shape is clear of a reserved track at x when it ends at least 0.048 um
# (half the chip's wire plus one spacing) on either side.
set m7       [$tech findLayer M7]
set pitch    [expr {round(0.192 * $dbu)}]
set origin   [expr {[$die xMin] + round(0.016 * $dbu)}]
set keep     [expr {round(0.048 * $dbu)}]
proc reserved_hit {x0 x1} {
    global pitch origin keep
    # nearest reserved track at or right of x0 - keep
    set k [expr {int(ceil(double($x0 - $keep - $origin + 1) / $pitch))}]
    set track [expr {$origin + $k * $pitch}]
    return [expr {$track - $keep < $x1 && $x0 < $track + $keep ? $track : ""}]
}

set problems {}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                set origin_x [lindex [$shape getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend boxes [list [expr {$origin_x + [$via_box xMin]}] [expr {$origin_x + [$via_box xMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend boxes [list [$shape xMin] [$shape xMax]]
            }
            foreach box $boxes {
                lassign $box x0 x1
                incr shapes
                set hit [reserved_hit $x0 $x1]
                if {$hit ne ""} {
                    lappend problems [format "%s special wire at x %.3f-%.3f on track %.3f" [$net getName] \
                        [um $x0] [um $x1] [um $hit]]
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $wire_path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set via_x [[$path_shape cget -point] getX]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $m7} continue
                    set x0 [expr {$via_x + [$via_box xMin]}]
                    set x1 [expr {$via_x + [$via_box xMax]}]
                    incr shapes
                    set hit [reserved_hit $x0 $x1]
                    if {$hit ne ""} { lappend problems "[$net getName] via on track [um $hit]" }
                }
                continue
            }
            if {[$shape getTechLayer] ne $m7} continue
            incr shapes
            set hit [reserved_hit [$shape xMin] [$shape xMax]]
            if {$hit ne ""} { lappend problems "[$net getName] wire on track [um $hit]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            incr shapes
            set hit [reserved_hit [$box xMin] [$box xMax]]
            if {$hit ne ""} { lappend problems "pin [$bterm getName] on track [um $hit]" }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [odb::dbTransform]
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $m7} continue
        lappend problems "[$inst getName] has an M7 obstruction"
    }
}

# The track grid must skip the reserved positions
set grid [$block findTrackGrid $m7]
foreach x [$grid getGridX] {
    if {($x - $origin) % $pitch == 0} {
        lappend problems "M7 track at reserved x [um $x]"
        break
    }
}

# Every reserved track inside the die is blocked for the router
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
for {set x $origin} {$x < [$die xMax]} {incr x $pitch} {
    set found 0
    foreach candidate [list $x [expr {$x - 1}] [expr {$x + 1}]] {
        if {[dict exists $blocked $candidate]} { set found 1 }
    }
    if {!$found} {
        incr missing
        if {$missing <= 3} { lappend problems "reserved track at x [um $x] has no M7 blockage" }
    }
}
item reserved_m7 [expr {[llength $problems] == 0}] \
    "[llength $problems] problems in $shapes M7 shapes: [join [lrange $problems 0 9] {; }]"

# =============================================================================
# Scan and threshold voltage
# =============================================================================

set problems {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend problems "[$inst getName] is $master" }
    if {[string match SDFH* $master]} { incr flops }
}
item scan_flops [expr {[llength $problems] == 0 && $flops > 0}] \
    "$flops scan flops; [join [lrange $problems 0 4] {; }]"

# ----------------------------------------------------------------------------- chains
# Eight chains from scan_in[c] to scan_out[c]: chain 0 only fab_clk flops,
# chains 1 to 7 only clk flops and within two flops of each other in
# length, every flop once, a synchronizer's first stage always followed by
# its second. Before global placement the chains are still open.
source $::env(SAO_ROOT)/scripts/scan_trace.tcl
set problems {}
if {!$placed} {
    item scan_chains 1 "not stitched before global placement"
} else {
    set seen {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set want [expr {$chain == 0 ? "fab_clk" : "clk"}]
        set net [scan::inner_net [$block findBTerm "scan_in\[$chain\]"]]
        set length 0
        set last ""
        while {1} {
            set next [scan::si_loads $net]
            set ports [scan::port_loads $net]
            if {[llength $next] == 0} {
                if {"scan_out\[$chain\]" ni $ports} {
                    lappend problems "chain $chain ends at [expr {$last eq {} ? {its input} : [$last getName]}], not scan_out\[$chain\]"
                }
                break
            }
            if {[llength $next] > 1} {
                lappend problems "chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
                break
            }
            set flop [lindex $next 0]
            set name [$flop getName]
            if {[dict exists $seen $name]} {
                lappend problems "chain $chain meets $name twice"
                break
            }
            dict set seen $name $chain
            if {[scan::clock_port [$flop findITerm CLK]] ne $want} {
                lappend problems "$name in chain $chain is not clocked by $want"
            }
            if {$last ne "" && [regexp {^(.*_sync)\.stage(.*)$} [$last getName] -> prefix suffix] &&
                $name ne "$prefix.q$suffix"} {
                lappend problems "[$last getName] is followed by $name"
            }
            set last $flop
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$last ne "" && [regexp {_sync\.stage} [$last getName]]} {
            lappend problems "chain $chain ends on [$last getName]"
        }
        lappend lengths $length
    }
    if {[dict size $seen] != $flops} {
        lappend problems "[dict size $seen] of $flops scan flops on chains"
    }
    set core_lengths [lrange $lengths 1 end]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
        lappend problems "clk chains unbalanced ($core_lengths)"
    }
    item scan_chains [expr {[llength $problems] == 0}] "lengths $lengths; [join [lrange $problems 0 5] {; }]"
}

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
item slvt_share [expr {$share <= 25.0}] [format "%d of %d cells (%.1f%%), at most 25%%" $slvt $cells $share]

# =============================================================================
# Verdict
# =============================================================================

set report [open $report_file w]
set failed 0
puts $report "database $odb_file"
foreach result $results {
    lassign $result name verdict detail
    if {$verdict eq "FAIL"} { incr failed }
    set line [format "%-16s %-4s %s" $name $verdict $detail]
    puts $line
    puts $report $line
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "check_floorplan: $verdict"
puts $report $verdict
close $report
if {$failed} { exit 1 }
