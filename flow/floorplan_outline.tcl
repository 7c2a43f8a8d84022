# =============================================================================
# floorplan_outline.tcl  Die and core outline from the netlist
# =============================================================================

source $::env(SAO_ROOT)/flow/macro_row.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [sao::dbu]
set row   [sao::row_geometry $db]

# =============================================================================
# Area of the netlist
# =============================================================================

# Plain flops are counted at the size of the scan flop that replaces them
# right after the floorplan, so the utilization holds once scan is in.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / ($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# =============================================================================
# Outline
# =============================================================================

# The die is exactly 2:1. The core is a whole number of rows high and sits a
# fixed margin inside the die, so the core width stays on the site grid.
set utilization [expr {$::env(SAO_UTILIZATION) / 100.0}]
set margin      $::env(SAO_DIE_MARGIN)
set row_height  [dict get $row row_height]
set target      [expr {($cell_area + $macro_area) / $utilization}]

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
    lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
    set core_width  [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    puts "sao: outline fixed in the configuration"
} else {
    set best ""
    set rows [expr {int(sqrt($target / 2.0) / $row_height)}]
    foreach candidate [list [expr {$rows - 1}] $rows [expr {$rows + 1}] [expr {$rows + 2}]] {
        set core_height [expr {$candidate * $row_height}]
        set die_height  [expr {$core_height + 2 * $margin}]
        set core_width  [expr {2 * $die_height - 2 * $margin}]
        set error       [expr {abs($core_width * $core_height - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $core_width $core_height]
        }
    }
    lassign $best error core_width core_height
    set die_width  [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "sao: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $achieved]
puts "sao: DIE_AREA $::env(DIE_AREA)"
puts "sao: CORE_AREA $::env(CORE_AREA)"

# =============================================================================
# Macro row fit
# =============================================================================

# The row of 14 macros, a channel and the up-parameter stack at the east end
# must fit inside the core width.
set needed [dict get $row min_core_width]
puts [format "sao: macro row %.3f um, row with east stack %.3f um, core width %.3f um" \
    [dict get $row row_length] $needed $core_width]
if {$core_width < $needed} {
    error [format "sao: the macro row needs a core %.3f um wide, the outline gives %.3f um" \
        $needed $core_width]
}

set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "cell_area_um2       %.3f" $cell_area]
puts $report [format "macro_area_um2      %.3f" $macro_area]
puts $report [format "core_width_um       %.3f" $core_width]
puts $report [format "core_height_um      %.3f" $core_height]
puts $report [format "utilization_pct     %.2f" $achieved]
puts $report [format "row_length_um       %.3f" [dict get $row row_length]]
puts $report [format "row_needs_core_um   %.3f" $needed]
puts $report "die_area            $::env(DIE_AREA)"
puts $report "core_area           $::env(CORE_AREA)"
close $report
