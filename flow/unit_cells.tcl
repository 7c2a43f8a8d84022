# =============================================================================
# unit_cells.tcl  Cell count by unit, from a hierarchical synthesis
# =============================================================================

# The flow synthesizes flat, so its netlist keeps no unit names. This run
# maps the same RTL with every module kept, for the count only. Optimization
# across unit boundaries is lost, so its total is a little above the flat
# netlist's.

yosys -import
source $::env(SCRIPTS_DIR)/util.tcl

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

synth -top $::env(DESIGN_NAME) -noabc
dfflibmap {*}$liberty_args {*}$dont_use_args
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

tee -q -o $::env(REPORTS_DIR)/synth_unit_stat.txt stat -top $::env(DESIGN_NAME) {*}$liberty_args

# ----------------------------------------------------------------------------- table by unit
# Read back from the design hierarchy of the report. Each module line there
# counts that module's own cells; they are summed by top-level unit, and
# what is left of the top line's total is the top module's own.
set file [open $::env(REPORTS_DIR)/synth_unit_stat.txt]
set lines [split [read $file] "\n"]
close $file
set start [lsearch $lines "=== design hierarchy ==="]
if {$start < 0} { error "unit_cells: no design hierarchy in the report" }

set units {}
set total ""
foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq "" && $total ne ""} break
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> cells area name]} continue
    if {$name eq $::env(DESIGN_NAME)} { set total [list $cells $area]; continue }
    if {![regexp {\$[^.]+\.(.*)$} $name -> path]} { error "unit_cells: cannot read '$line'" }
    regexp {^(g_lane\[\d+\]\.u_lane|[^.]+)} $path -> unit
    dict set units $unit cells [expr {[dict exists $units $unit cells] ? [dict get $units $unit cells] + $cells : $cells}]
    dict set units $unit area [expr {[dict exists $units $unit area] ? [dict get $units $unit area] + $area : $area}]
}
if {$total eq "" || [dict size $units] == 0} { error "unit_cells: design hierarchy not understood" }

set report [open $::env(REPORTS_DIR)/synth_unit_cells.txt w]
puts $report [format "%-24s %9s %12s" unit cells area_um2]
set cells_sum 0
set area_sum  0.0
foreach unit [lsort -dictionary [dict keys $units]] {
    set cells [dict get $units $unit cells]
    set area  [dict get $units $unit area]
    puts $report [format "%-24s %9d %12.1f" $unit $cells $area]
    incr cells_sum $cells
    set area_sum [expr {$area_sum + $area}]
}
lassign $total total_cells total_area
puts $report [format "%-24s %9d %12s" "(top level)" [expr {$total_cells - $cells_sum}] -]
puts $report [format "%-24s %9d %12.1f" "total" $total_cells $total_area]
close $report
