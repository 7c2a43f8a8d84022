# =============================================================================
# tapcell.tcl  Well taps, with short rows beside macros covered
# =============================================================================

set block [ord::get_db_block]
set tap   [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------- short rows
# tapcell leaves rows shorter than about 14 um without a tap, and the pin
# channels between macros are such rows. Each gets one tap at its west end.
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    set covered 0
    if {[dict exists $taps $y]} {
        foreach x [dict get $taps $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    if {[$box dx] < [$tap getWidth]} continue
    set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus LOCKED
    incr added
}
puts "tapcell: $added taps added in short rows"
