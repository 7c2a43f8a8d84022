# =============================================================================
# post_pdn.tcl  Blockages on the reserved M7 tracks
# =============================================================================

# Each reserved track gets an M7 obstruction as wide as the chip's wire
# (0.032 um), over the whole die height. The router then keeps its own M7
# wires at least one spacing away, which leaves exactly the two tracks in
# between.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch [expr {round(0.192 * $dbu)}]
set half  [expr {round(0.016 * $dbu)}]
set count 0
for {set x [expr {[$die xMin] + round(0.016 * $dbu)}]} {$x - $half < [$die xMax]} {incr x $pitch} {
    set low  [expr {max($x - $half, [$die xMin])}]
    set high [expr {min($x + $half, [$die xMax])}]
    odb::dbObstruction_create $block $m7 $low [$die yMin] $high [$die yMax]
    incr count
}
puts "post_pdn: $count reserved M7 tracks blocked"

