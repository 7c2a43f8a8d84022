# =============================================================================
# pins.tcl  Block pins by side, from the data flow
# =============================================================================

source $::env(SAO_ROOT)/flow/macro_row.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [sao::dbu]
set row   [sao::row_geometry $db]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set core_y0    [expr {[$core yMin] / $dbu}]
set core_y1    [expr {[$core yMax] / $dbu}]
set halo       [lindex $::env(MACRO_PLACE_HALO) 1]

# ----------------------------------------------------------------------------- helpers
proc sao::track {layer_name value} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set dbu   [sao::dbu]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pattern [$grid getGridPatternY 0]
    } else {
        set pattern [$grid getGridPatternX 0]
    }
    lassign $pattern origin count step
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / $dbu}]
}

proc sao::bus {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    return [lsort -dictionary $names]
}

# Spreads pins evenly between two coordinates on one side, alternating
# between the layers given.
proc sao::spread {names side layers low high} {
    set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / [sao::dbu]}]
    set count [llength $names]
    set step  [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [sao::track $layer [expr {$low + ($index + 0.5) * $step}]]
        switch $side {
            west  { set location [list 0 $along];                 set size {0.192 0.032} }
            east  { set location [list $die_width $along];        set size {0.192 0.032} }
            south { set location [list $along 0];                 set size {0.024 0.192} }
        }
        if {$layer eq "M4" && $side ne "south"} { set size {0.192 0.024} }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------- west
# Sample stream below the macro row, next to the input unit
set row_bottom [expr {$core_y1 - [dict get $row height] - $halo}]
sao::spread [concat smp_valid smp_ready [sao::bus {smp_data[*]}]] west {M4 M6} \
    [expr {$core_y0 + $halo}] $row_bottom

# ----------------------------------------------------------------------------- east
# Output links below the up-parameter stack, next to the output queues
set stack_bottom [expr {$core_y1 - 2 * [dict get $row small_height] - $halo}]
sao::spread [concat sf_valid sf_ready [sao::bus {sf_data[*]}] \
    ec_valid ec_ready [sao::bus {ec_data[*]}]] east {M4 M6} \
    [expr {$core_y0 + $halo}] $stack_bottom

# ----------------------------------------------------------------------------- south
# Scan west of centre, clocks and resets at the centre, AHB-Lite below the
# search and the register file
set scan_ports [concat scan_en test_mode [sao::bus {scan_in[*]}] [sao::bus {scan_out[*]}]]
sao::spread $scan_ports south M5 [expr {0.25 * $die_width}] [expr {0.35 * $die_width}]
sao::spread {rst_n clk} south M5 [expr {0.48 * $die_width}] [expr {0.50 * $die_width}]
sao::spread {fab_clk fab_rst_n} south M5 [expr {0.60 * $die_width}] [expr {0.61 * $die_width}]

set ahb_ports [concat hsel [sao::bus {haddr[*]}] [sao::bus {htrans[*]}] hwrite \
    [sao::bus {hsize[*]}] hready [sao::bus {hwdata[*]}] \
    [sao::bus {hrdata[*]}] hreadyout hresp]
sao::spread $ahb_ports south M5 [expr {0.62 * $die_width}] [expr {0.80 * $die_width}]

# ----------------------------------------------------------------------------- completeness
# FIRM keeps the flow's own pin placer, which runs again during placement,
# from moving them.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        error "sao: pin [$bterm getName] has no side"
    }
    foreach pin $pins { $pin setPlacementStatus FIRM }
}
