# =============================================================================
# macro_keepouts.tcl  Placement blockages over the macro halos
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# A hard placement blockage over each macro and its halo. Rows there are cut
# by the tap step too, but global placement would still spread cells into
# the halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}
