# =============================================================================
# handoff_liberty.tcl  Timing model sources and flat port timing, one corner
# =============================================================================

# Run in openroad through the flow's environment, once for each corner
# (HANDOFF_CORNER SS, FF or TT), after handoff_sdc.tcl has written the func
# constraints. Only one corner is loaded: with several, write_timing_model
# gives every view the slow clock-to-output. liberty_model.py then writes the
# model from the files that this script leaves in the work folder.

set corner  $::env(HANDOFF_CORNER)
set results [expr {[info exists ::env(HANDOFF_RESULTS)] ? $::env(HANDOFF_RESULTS) : $::env(RESULTS_DIR)}]
set folder  [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$::env(SAO_ROOT)/build/handoff"}]
set work    $folder/work
set report  $folder/logs/liberty_$corner.txt
file mkdir $work $folder/logs
file delete -force $report $folder/sao_engine_$corner.lib $work/sao_engine_${corner}_raw.lib \
    $work/flat_$corner.tsv $work/clocks_$corner.tsv $work/slew_$corner.tsv

# =============================================================================
# Layout at one corner
# =============================================================================

set libraries [dict create \
    SS $::env(SLOW_LIB_FILES) \
    FF $::env(FAST_LIB_FILES) \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $libraries $corner] { read_liberty $lib }
read_db $results/6_final.odb
read_spef $results/6_final.spef

# =============================================================================
# Model constraints
# =============================================================================

# The func constraints without driving cells and port delays. A driving cell
# on clk would put its own delay into every arc of the model, and the port
# budgets do not enter a model.
set port_clock {}
set source [open $folder/sao_engine_func.sdc]
set target [open $work/model.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set port_clock $port $clock
        continue
    }
    if {[string match set_driving_cell* $line]} continue
    if {[string match set_*put_delay* $line]} {
        error "handoff_liberty: unexpected port delay: $line"
    }
    puts $target $line
}
close $source
close $target

# Every port is timed from zero delay against its own clock, without
# uncertainty, so that the flat slack and the model's slack compare directly.
set target [open $work/port_delays.sdc w]
puts $target "set_clock_uncertainty 0 \[all_clocks\]"
dict for {port clock} $port_clock {
    set command [expr {[get_property [get_ports $port] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $target "$command 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
close $target

read_sdc $work/model.sdc

# =============================================================================
# Timing model without derates
# =============================================================================

# write_timing_model sets the derates aside and keeps only the late clock to
# output. Its ports, bus types, clock insertion and load tables are kept, and
# liberty_model.py puts the derated port arcs into them.
write_timing_model -library_name sao_engine_$corner -cell_name sao_engine $work/sao_engine_${corner}_raw.lib

# =============================================================================
# Flat port timing
# =============================================================================

read_sdc $work/port_delays.sdc

# A port without a timed path can read INF as a whole, or 0 on every edge.
# The second case is settled by a path search.
proc port_slacks {port} {
    set values {}
    foreach side {max min} {
        set whole [get_property $port slack_$side]
        foreach edge {rise fall} {
            set slack [expr {[string match -nocase *inf* $whole] ? "INF" : [get_property $port slack_${side}_$edge]}]
            lappend values [expr {[string match -nocase *inf* $slack] ? "INF" : $slack}]
        }
    }
    set zero [lmap value $values { expr {$value eq "INF" ? "INF" : $value == 0} }]
    if {"0" ni $zero && "1" in $zero} {
        set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $end $port -path_delay min_max]]} {
            set values {INF INF INF INF}
        }
    }
    return $values
}

proc write_flat_table {path corner port_clock slacks} {
    set table [open $path w]
    puts $table "# corner $corner, slack in ps with the sign-off derates (ocv) and without (nominal)"
    puts $table [join {port clock direction ocv_max_rise ocv_max_fall ocv_min_rise ocv_min_fall
                       nominal_max_rise nominal_max_fall nominal_min_rise nominal_min_fall} \t]
    dict for {port clock} $port_clock {
        puts $table [join [list $port $clock [get_property [get_ports $port] direction] {*}[dict get $slacks $port]] \t]
    }
    close $table
}

# With the sign-off derates
set slacks {}
dict for {port clock} $port_clock { dict set slacks $port [port_slacks [get_ports $port]] }

# The same with the derates at a few slews on the clock pins and then on
# the other inputs, so that the model's arcs follow the slews of the chip.
# Both tables above start from ideal edges.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set clock_names [lmap port $clock_ports { get_full_name $port }]
set data_ports [get_ports [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_names ? [continue] : [get_full_name $port]}
}]]
set table [open $work/slew_$corner.tsv w]
puts $table "# corner $corner, slack in ps with the sign-off derates and a slew on the clock pins or the other inputs"
puts $table [join {port clock_slew input_slew ocv_max_rise ocv_max_fall ocv_min_rise ocv_min_fall} \t]
proc write_slew_rows {table port_clock clock_slew input_slew} {
    dict for {port clock} $port_clock {
        puts $table [join [list $port $clock_slew $input_slew {*}[port_slacks [get_ports $port]]] \t]
    }
}
foreach slew {15 30 60 120} {
    set_input_transition $slew $clock_ports
    write_slew_rows $table $port_clock $slew 0
}
set_input_transition 0 $clock_ports
foreach slew {15 30 60 120} {
    set_input_transition $slew $data_ports
    write_slew_rows $table $port_clock 0 $slew
}
set_input_transition 0 $data_ports
close $table

# Without derates
unset_timing_derate
dict for {port clock} $port_clock { dict lappend slacks $port {*}[port_slacks [get_ports $port]] }
write_flat_table $work/flat_$corner.tsv $corner $port_clock $slacks

# =============================================================================
# Clock insertion without derates
# =============================================================================

# Earliest and latest clock arrival at the register clock pins, which the
# model's clock tree path arcs must repeat.
set table [open $work/clocks_$corner.tsv w]
puts $table "# corner $corner, clock insertion in ps at the register clock pins, without derates"
puts $table [join {clock registers min_rise min_fall max_rise max_fall} \t]
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    set scale [expr {[get_property $clock period] / [$clock period]}]
    lassign [lmap edge [$clock waveform] { expr {$edge * $scale} }] rise_edge fall_edge
    set values {}
    foreach side {min max} {
        foreach edge {rise fall} {
            set arrivals [lmap pin $pins { get_property $pin arrival_${side}_$edge }]
            set arrivals [lsearch -all -inline -not -regexp $arrivals {(?i)inf}]
            set edge_time [set ${edge}_edge]
            lappend values [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] - $edge_time : "INF"}]
        }
    }
    puts $table [join [list $name [llength $pins] {*}$values] \t]
}
close $table

# =============================================================================
# Bad input for the model check
# =============================================================================

# The whole model again with the driving cells put back, which the model
# check must reject. The derates of the model constraints come back first.
# The flat table with the driving cells also serves the comparison with a
# driver at every input of the model.
if {$corner eq "SS"} {
    set source [open $work/model.sdc]
    foreach line [split [read $source] \n] {
        if {[string match set_timing_derate* $line]} { eval $line }
    }
    close $source
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    write_timing_model -library_name sao_engine_$corner -cell_name sao_engine $work/sao_engine_${corner}_driving_cell_raw.lib
    set slacks {}
    dict for {port clock} $port_clock { dict set slacks $port [port_slacks [get_ports $port]] }
    unset_timing_derate
    dict for {port clock} $port_clock { dict lappend slacks $port {*}[port_slacks [get_ports $port]] }
    write_flat_table $work/flat_${corner}_driving_cell.tsv $corner $port_clock $slacks
}

set out [open $report w]
puts $out "corner    $corner"
puts $out "database  $results/6_final.odb"
puts $out "spef      $results/6_final.spef"
puts $out "model     $work/sao_engine_${corner}_raw.lib, without derates"
puts $out "flat      $work/flat_$corner.tsv, $work/slew_$corner.tsv, $work/clocks_$corner.tsv"
puts $out "ports     [dict size $port_clock]"
set written [list $work/sao_engine_${corner}_raw.lib $work/flat_$corner.tsv $work/slew_$corner.tsv \
                 $work/clocks_$corner.tsv]
set missing [lmap path $written { expr {[file exists $path] && [file size $path] > 0 ? [continue] : $path} }]
puts $out [expr {[llength $missing] ? "FAIL" : "PASS"}]
close $out
