# =============================================================================
# post_detail_place.tcl  Setup repair at placement
# =============================================================================

# The stock placement stage repairs only slew and load. Setup is repaired
# here already, so the placed database shows the timing the tree starts
# from. detail_place.tcl has just read the platform's RC again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Repair and port buffering added cells after the grid was connected
global_connect
