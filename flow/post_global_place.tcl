# =============================================================================
# post_global_place.tcl  Scan chains by location
# =============================================================================

source $::env(SAO_ROOT)/scripts/scan_stitch.tcl
estimate_parasitics -placement

# Port buffers and the stitching added cells after the grid was connected
global_connect
