# =============================================================================
# tracks.tcl  Routing tracks with the chip's M7 reservation
# =============================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The chip reserves every third M7 track (x = 0.016 + 0.192 k from the die's
# west edge) for its frame-store bus. M7 keeps only the two tracks between.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]

set pitch [expr {round(0.192 * $dbu)}]
foreach offset {0.080 0.144} {
    set start [expr {[$die xMin] + round($offset * $dbu)}]
    set count [expr {([$die xMax] - $start) / $pitch + 1}]
    $grid addGridPatternX $start $count $pitch
}

set pitch [expr {round(0.064 * $dbu)}]
set start [expr {[$die yMin] + round(0.016 * $dbu)}]
$grid addGridPatternY $start [expr {([$die yMax] - $start) / $pitch + 1}] $pitch
