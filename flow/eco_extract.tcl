# =============================================================================
# eco_extract.tcl  Extraction of the routed database for the ECO
# =============================================================================

# Run in a session of its own. The extractor rewrites the wires' encoding
# in the database, after which a detailed route in the same session stops
# with DRT-0206 on nets that were never touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
