# =============================================================================
# post_global_place.tcl  Spare cells and scan chains by location
# =============================================================================

source $::env(SAO_ROOT)/flow/spares.tcl
source $::env(SAO_ROOT)/scripts/scan_stitch.tcl
estimate_parasitics -placement

# Port buffers, spares and the stitching added cells after the grid was
# connected
global_connect
