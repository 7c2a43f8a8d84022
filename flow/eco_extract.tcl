# =============================================================================
# eco_extract.tcl  Extraction of a routed database for the ECO
# =============================================================================

# Run in a session of its own. The extractor rewrites the wires' encoding
# in the database, after which a detailed route in the same session stops
# with DRT-0206 on nets that were never touched.
#
# ECO_EXTRACT_DB and ECO_EXTRACT_SPEF name the database and the parasitics
# (default: the routed database before the ECO, 5_4_eco_before.spef).
source $::env(SCRIPTS_DIR)/load.tcl
set odb 5_3_fillcell.odb
set spef 5_4_eco_before.spef
if {[env_var_exists_and_non_empty ECO_EXTRACT_DB]} { set odb $::env(ECO_EXTRACT_DB) }
if {[env_var_exists_and_non_empty ECO_EXTRACT_SPEF]} { set spef $::env(ECO_EXTRACT_SPEF) }
load_design $odb 5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
