# =============================================================================
# reset_endpoints.tcl  Endpoints of the paths from the reset inputs
# =============================================================================

# Run in openroad through the flow's environment, on the build's final
# database and constraints (SAO_WORK selects the build):
#   RESET_ENDPOINTS=FILE flow/run.sh script scripts/reset_endpoints.tcl
# Writes one line per endpoint of a max-delay path from fab_rst_n and from
# rst_n: the input, the endpoint and its slack in ps at the flow's corner.
# These are the endpoints that the constraints' bounds on the two inputs
# (set_max_delay 941 and set_false_path -hold) reach.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out [open $::env(RESET_ENDPOINTS) w]
foreach port {fab_rst_n rst_n} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} { error "reset_endpoints: no path from $port" }
    foreach path $paths {
        puts $out [format "%s\t%s\t%.1f" $port [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}
close $out
