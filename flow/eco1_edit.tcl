# =============================================================================
# eco1_edit.tcl  ECO 1 edits on the release 1.0.1 final database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAO_ROOT)/scripts/scan_trace.tcl
namespace eval sao {}
set start_time [clock seconds]
set results $::env(RESULTS_DIR)

# =============================================================================
# Inputs
# =============================================================================

# Paths may be absolute or relative to the variant's results folder. The
# defaults take release 1.0.1 from the base variant of the same build.
proc sao::input_path {variable default} {
    set path $default
    if {[env_var_exists_and_non_empty $variable]} { set path $::env($variable) }
    if {[file pathtype $path] ne "absolute"} { set path [file join $::env(RESULTS_DIR) $path] }
    if {![file exists $path]} { error "eco1_edit: $variable names $path, which does not exist" }
    return [file normalize $path]
}

set start_odb  [sao::input_path ECO1_START_ODB ../base/6_final.odb]
set start_sdc  [sao::input_path ECO1_START_SDC ../base/6_final.sdc]
set start_spef [sao::input_path ECO1_START_SPEF ../base/6_final.spef]
set netlist    [sao::input_path ECO1_NETLIST 1_2_yosys.v]
set changed_registers {u_merge.left_ok u_merge.up_ok}
if {[env_var_exists_and_non_empty ECO1_CHANGED]} { set changed_registers $::env(ECO1_CHANGED) }
set python python3
if {[env_var_exists_and_non_empty PYTHON_EXE]} { set python $::env(PYTHON_EXE) }

# Each new register sits beside the descriptor register of its stage and
# takes that register's clock and scan master
set stages {
    u_input.queue_cut     u_input.queue
    u_input.bank_cut      u_input.bank_desc
    u_window.win_cut      u_window.win_desc
    u_stats.component_cut u_stats.component_desc
    u_stats.hand_cut      u_stats.hand_desc
}

# Release margins at sign-off, and the flow's own margins on the estimate
set setup_target_ps   5.0
set hold_target_ps    5.0
set setup_margin_ps   10.0
set hold_margin_ps    $::env(HOLD_SLACK_MARGIN)
set port_skew_limit_ps [expr {0.05 * 941.0}]
set cells_ceiling     300
set nets_ceiling      1000
set flops_per_leaf    2
set flops_per_chain   2
set hold_master       HB4xp67_ASAP7_75t_L
# A released endpoint under the hold target gets a delay cell only where
# setup at SS keeps its margin with room for one: HB4xp67 alone takes 50 to
# 100 ps at SS on the loads of a register input
set released_setup_room_ps 100.0

set report_lines {}
proc sao::note {text} {
    lappend ::report_lines $text
    puts "eco1_edit: $text"
}

# =============================================================================
# Start database
# =============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------- names
# The database escapes the brackets of synthesized names
proc sao::db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc sao::plain_name {name} {
    return [string map [list "\\" ""] $name]
}

# ----------------------------------------------------------------------------- geometry
proc sao::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sao::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------- record
proc sao::pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [sao::pins $net]
}

# ----------------------------------------------------------------------------- parasitics
# Sign-off's extraction of the start database, which the flow's final
# report writes with the same rules
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}

# ----------------------------------------------------------------------------- timing summary
proc sao::worst {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc sao::timing_line {tag} {
    lassign [sao::worst max slow] setup setup_end
    lassign [sao::worst min fast] hold hold_end
    return [format "%-8s setup at SS %7.2f ps (%s), hold at FF %7.2f ps (%s)" $tag $setup $setup_end $hold $hold_end]
}

set timing_before [sao::timing_line before]
set worst_before [list [lindex [sao::worst max slow] 0] [lindex [sao::worst min fast] 0]]
sao::note $timing_before

# =============================================================================
# Port skew
# =============================================================================

# The sign-off mean of a clock is the average over its registers of the
# midpoint between early and late arrival, and a port register's skew is
# the distance of its own midpoint from that mean. Port registers are those
# on a path from or to a functional port whose budget counts from the
# clock arrival, which leaves out rst_n, as its paths are bounded by a
# maximum delay that ignores clock latency.
proc sao::clock_time {pin corner side} {
    get_property $pin arrival_${side}_rise
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} continue
        set time [expr {1e12 * [$path arrival]}]
        if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} { set best $time }
    }
    $paths finish
    return $best
}

proc sao::port_registers {clock} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk fab_clk rst_n scan_en test_mode} || [string match scan_in* $name]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
    }
    set found {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                      [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
        dict set found [get_full_name $cell] 1
    }
    set registers {}
    foreach cell [all_registers -clock $clock] {
        set name [get_full_name $cell]
        if {[dict exists $found $name] && ![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend registers $name
        }
    }
    return $registers
}

# Worst port register of a clock at a corner: skew, register, its arrival
# and the mean, in ps
proc sao::port_skew {clock corner registers} {
    set mean [mean_clock_arrival $clock $corner]
    set worst [list 0.0 "" 0.0 $mean]
    foreach name $registers {
        set pin [get_pins "$name/CLK"]
        set arrival [expr {([sao::clock_time $pin $corner min] + [sao::clock_time $pin $corner max]) / 2.0}]
        if {abs($arrival - $mean) > [lindex $worst 0]} { set worst [list [expr {abs($arrival - $mean)}] $name $arrival $mean] }
    }
    return $worst
}

set port_registers [sao::port_registers clk]
set skew_before {}
foreach corner {slow fast} {
    dict set skew_before $corner [sao::port_skew clk $corner $port_registers]
}

# =============================================================================
# Cones from the resynthesized netlist
# =============================================================================

# ----------------------------------------------------------------------------- registers of the start
set registers_file $results/5_eco1_start_registers.txt
set file [open $registers_file w]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { puts $file [sao::plain_name [$inst getName]] }
}
close $file

# ----------------------------------------------------------------------------- logic of the changed registers
# The logic in front of each changed register, back to register outputs,
# so that a cone can end at an existing net of the same function (such as
# an enable that other registers share)
set old_file $results/5_eco1_old_cones.txt
set file [open $old_file w]
set seen {}
foreach inst [$block getInsts] {
    set plain [sao::plain_name [$inst getName]]
    set changed 0
    foreach name $changed_registers {
        if {[string first "$name\$" $plain] == 0} { set changed 1 }
    }
    if {!$changed} continue
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { puts $file [join [list anchor [$net getName] port [$bterm getName] ""] \t] }
            continue
        }
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
            puts $file [join [list anchor [$net getName] register [sao::plain_name [$gate getName]] \
                [[$driver getMTerm] getName]] \t]
            continue
        }
        set line [list cell [$gate getName] [$master getName] [[$driver getMTerm] getName] [$net getName]]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend line "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            lappend queue [$iterm getNet]
        }
        puts $file [join $line \t]
    }
}
close $file

set cones_file $results/5_eco1_cones.tcl
puts [exec $python $::env(SAO_ROOT)/scripts/eco1_cones.py --netlist $netlist --start $registers_file \
    --changed {*}$changed_registers --old $old_file --liberty {*}$::env(LIB_FILES) --out $cones_file]
source $cones_file

# Cone nets by id: the gate or anchor that drives each, and what reads it
set drivers {}
set readers {}
foreach entry $eco1_cells {
    lassign $entry name master pin output inputs
    dict set drivers $output [list gate $name]
    dict for {input id} $inputs { dict lappend readers $id [list gate $name $input] }
}
set anchor_kinds {}
foreach entry $eco1_anchors {
    lassign $entry id kind where pin
    dict set anchor_kinds $id [list $kind $where $pin]
}
foreach entry $eco1_targets {
    lassign $entry name kind clock d q
    dict lappend readers $d [list register $name D]
}

# =============================================================================
# New registers and gates
# =============================================================================

# Incremental global route records every net that the edits change
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------- stages
set stage_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    regexp {^([^\[$]+)} [sao::plain_name [$inst getName]] -> base
    dict lappend stage_flops $base $inst
}

# ----------------------------------------------------------------------------- create
set new_flops {}
set new_cells {}
set cone_nets {}
set gate_insts {}
foreach entry $eco1_targets {
    lassign $entry name kind clock d q
    if {$kind ne "new"} continue
    regexp {^([^\[$]+)} $name -> base
    if {![dict exists $stages $base]} { error "eco1_edit: new register $name belongs to no listed stage" }
    set stage [dict get $stages $base]
    if {![dict exists $stage_flops $stage]} { error "eco1_edit: stage $stage has no scan flops" }
    set masters {}
    foreach inst [dict get $stage_flops $stage] { dict incr masters [[$inst getMaster] getName] }
    set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    set flop [odb::dbInst_create $block [$db findMaster $master] [sao::db_name $name]]
    if {$flop eq "NULL"} { error "eco1_edit: $name could not be created" }
    dict set new_flops $name [dict create inst $flop stage $stage clock $clock master $master d $d]
    lappend new_cells $flop
    set net [odb::dbNet_create $block eco1_$q]
    [$flop findITerm QN] connect $net
    dict set cone_nets $q $net
}

foreach entry $eco1_cells {
    lassign $entry name master pin output inputs
    set gate [odb::dbInst_create $block [$db findMaster $master] eco1_[string trim $name _]]
    if {$gate eq "NULL"} { error "eco1_edit: gate for $name could not be created" }
    lappend new_cells $gate
    dict set gate_insts $name $gate
    set net [odb::dbNet_create $block eco1_$output]
    [$gate findITerm $pin] connect $net
    dict set cone_nets $output $net
}

# Inputs driven inside the cones; anchors follow once the gates have places
foreach entry $eco1_cells {
    lassign $entry name master pin output inputs
    dict for {input id} $inputs {
        if {[dict exists $cone_nets $id]} { [[dict get $gate_insts $name] findITerm $input] connect [dict get $cone_nets $id] }
    }
}

# ----------------------------------------------------------------------------- anchors
# A cone input that is an existing register output, port or macro output
# may take any copy of that signal behind non-inverting buffers
set anchor_copies {}
set anchor_points {}
dict for {id anchor} $anchor_kinds {
    if {[dict exists $cone_nets $id]} continue
    lassign $anchor kind where pin
    if {$kind eq "net"} {
        set root [$block findNet $where]
        if {$root eq "NULL"} { error "eco1_edit: reused net $where is not in the database" }
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { dict set anchor_points $id [sao::centre [$iterm getInst]] }
        }
        dict set anchor_copies $id [list $root]
        continue
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm $where]
        if {$bterm eq "NULL"} { error "eco1_edit: anchor port $where is not in the database" }
        set root [$bterm getNet]
        set box [$bterm getBBox]
        dict set anchor_points $id [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set inst [$block findInst [sao::db_name $where]]
        if {$inst eq "NULL"} { error "eco1_edit: anchor $where is not in the database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1_edit: anchor $where/$pin has no net" }
        set root [$iterm getNet]
        dict set anchor_points $id [sao::centre $inst]
    }
    set copies [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
            lappend copies $output
            lappend queue $output
        }
    }
    dict set anchor_copies $id $copies
}

# =============================================================================
# Clock leaves
# =============================================================================

# A leaf that drives a port-chain buffer or a port register is left alone,
# as a new load there would move the port registers' clock
set port_register_names {}
foreach name $port_registers { dict set port_register_names $name 1 }

proc sao::leaf_blocked {net port_register_names} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[string match port_clkbuf_* $name] || [string match port_skew_* $name]} { return "port-chain tap $name" }
        if {[dict exists $port_register_names $name]} { return "port register $name" }
    }
    return ""
}

# The port or clock gate at the root of a clock net, through buffers
proc sao::clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [list gate [sao::plain_name [$driver getName]]] }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Existing registers in the fan-in of a cone net
proc sao::fanin_registers {id drivers anchor_kinds cells} {
    set found {}
    set queue [list $id]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $anchor_kinds $net]} {
            lassign [dict get $anchor_kinds $net] kind where
            if {$kind eq "register"} { lappend found $where }
        } elseif {[dict exists $drivers $net]} {
            lappend queue {*}[dict values [lindex [lsearch -inline -index 0 $cells [lindex [dict get $drivers $net] 1]] 4]]
        }
    }
    return $found
}

proc sao::mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# ----------------------------------------------------------------------------- choice
# Stages in pipeline order, so that a register's fan-in of new registers
# has its place already. Each goes to the unblocked leaf of its stage whose
# descriptor flop is nearest to the register's fan-in and to the existing
# registers that read it, at most flops_per_leaf a leaf.
set order {}
foreach stage [dict keys $stages] {
    foreach name [lsort [dict keys $new_flops]] {
        if {[string match "$stage\\\[*" $name] || [string match "$stage\$*" $name]} { lappend order $name }
    }
}
if {[llength $order] != [dict size $new_flops]} { error "eco1_edit: new registers outside the listed stages" }

set existing_readers {}
foreach entry $eco1_targets {
    lassign $entry name kind clock d
    if {$kind ne "changed"} continue
    foreach register [sao::fanin_registers $d $drivers $anchor_kinds $eco1_cells] {
        if {[dict exists $new_flops $register]} { dict lappend existing_readers $register $name }
    }
}

set targets {}
set leaf_load {}
set leaf_sinks {}
set blocked_leaves {}
foreach name $order {
    set entry [dict get $new_flops $name]
    set flop [dict get $entry inst]
    set points {}
    foreach register [sao::fanin_registers [dict get $entry d] $drivers $anchor_kinds $eco1_cells] {
        if {$register eq $name} continue
        if {[dict exists $targets $register]} {
            lappend points [dict get $targets $register]
        } else {
            set inst [$block findInst [sao::db_name $register]]
            if {$inst ne "NULL" && [$inst isPlaced]} { lappend points [sao::centre $inst] }
        }
    }
    if {![llength $points]} { error "eco1_edit: $name has no placed register in its fan-in" }
    set fanin [sao::mean_point $points]
    set fanout {}
    if {[dict exists $existing_readers $name]} {
        set fanout [sao::mean_point [lmap reader [dict get $existing_readers $name] {
            sao::centre [$block findInst [sao::db_name $reader]] }]]
    }

    set best ""
    foreach inst [dict get $stage_flops [dict get $entry stage]] {
        set leaf [[$inst findITerm CLK] getNet]
        set leaf_name [$leaf getName]
        if {[dict exists $leaf_load $leaf_name] && [dict get $leaf_load $leaf_name] >= $flops_per_leaf} continue
        if {[sao::clock_source $leaf] ne [dict get $entry clock]} {
            error "eco1_edit: $name is clocked from [dict get $entry clock], its stage flop [$inst getName] from [sao::clock_source $leaf]"
        }
        set reason [sao::leaf_blocked $leaf $port_register_names]
        if {$reason ne ""} {
            dict set blocked_leaves $leaf_name $reason
            continue
        }
        set cost [sao::distance [sao::centre $inst] $fanin]
        if {$fanout ne ""} { set cost [expr {$cost + [sao::distance [sao::centre $inst] $fanout]}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $leaf] }
    }
    if {$best eq ""} { error "eco1_edit: no clock leaf of [dict get $entry stage] can take $name" }
    lassign $best cost neighbour leaf

    if {![dict exists $leaf_sinks [$leaf getName]]} {
        set pin [get_pins "[$neighbour getName]/CLK"]
        dict set leaf_sinks [$leaf getName] [list [expr {[$leaf getITermCount] - 1}] [$neighbour getName] \
            [sao::clock_time $pin slow max] [sao::clock_time $pin fast min]]
    }
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict incr leaf_load [$leaf getName]
    dict set new_flops $name leaf [$leaf getName]
    dict set new_flops $name neighbour [$neighbour getName]
    dict set targets $name [sao::centre $neighbour]
}

# =============================================================================
# Gates
# =============================================================================

# ----------------------------------------------------------------------------- places
# Each gate relaxes to the mean of the cells on its nets, with the
# registers and anchors held
proc sao::id_point {id targets drivers anchor_points cone_flop} {
    if {[dict exists $anchor_points $id]} { return [dict get $anchor_points $id] }
    if {[dict exists $cone_flop $id]} { return [dict get $targets [dict get $cone_flop $id]] }
    if {[dict exists $drivers $id]} { return [dict get $targets [lindex [dict get $drivers $id] 1]] }
    return ""
}

set cone_flop {}
dict for {name entry} $new_flops {
    set q [lindex [lsearch -inline -index 0 $eco1_targets $name] 4]
    dict set cone_flop $q $name
}
set fixed_targets $targets
foreach entry $eco1_cells {
    lassign $entry name master pin output inputs
    set points {}
    foreach id [dict values $inputs] {
        if {[dict exists $anchor_points $id]} { lappend points [dict get $anchor_points $id] }
        if {[dict exists $cone_flop $id]} { lappend points [dict get $targets [dict get $cone_flop $id]] }
    }
    if {![llength $points]} { set points [dict values $fixed_targets] }
    dict set targets $name [sao::mean_point $points]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach entry $eco1_cells {
        lassign $entry name master pin output inputs
        set points {}
        foreach id [dict values $inputs] {
            set point [sao::id_point $id $targets $drivers $anchor_points $cone_flop]
            if {$point ne ""} { lappend points $point }
        }
        foreach reader [dict get $readers $output] {
            lassign $reader kind reader_name
            if {[dict exists $targets $reader_name]} {
                lappend points [dict get $targets $reader_name]
            } else {
                lappend points [sao::centre [$block findInst [sao::db_name $reader_name]]]
            }
        }
        dict set targets $name [sao::mean_point $points]
    }
}

# Cells stand at their targets until legalization, so that the chains
# below see them where they will be
proc sao::put {inst point} {
    set master [$inst getMaster]
    set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach entry $eco1_cells {
    sao::put [dict get $gate_insts [lindex $entry 0]] [dict get $targets [lindex $entry 0]]
}
dict for {name entry} $new_flops {
    sao::put [dict get $entry inst] [dict get $targets $name]
}

# ----------------------------------------------------------------------------- anchor inputs
# Each anchor input takes the copy of its signal whose driver is nearest
proc sao::nearest_copy {copies point} {
    set best ""
    foreach net $copies {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cost [sao::distance [sao::centre [$iterm getInst]] $point]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
        }
        foreach bterm [$net getBTerms] {
            if {$best eq ""} { set best [list 0 $net] }
        }
    }
    return [lindex $best 1]
}

set anchor_loads 0
set new_loads {}
foreach entry $eco1_cells {
    lassign $entry name master pin output inputs
    dict for {input id} $inputs {
        if {![dict exists $anchor_copies $id]} continue
        set net [sao::nearest_copy [dict get $anchor_copies $id] [dict get $targets $name]]
        set iterm [[dict get $gate_insts $name] findITerm $input]
        $iterm connect $net
        dict lappend new_loads [$net getId] [list $iterm [dict get $targets $name]]
        incr anchor_loads
    }
}

dict for {name entry} $new_flops {
    set d [dict get $entry d]
    set flop [dict get $entry inst]
    if {[dict exists $cone_nets $d]} {
        [$flop findITerm D] connect [dict get $cone_nets $d]
    } else {
        set net [sao::nearest_copy [dict get $anchor_copies $d] [dict get $targets $name]]
        [$flop findITerm D] connect $net
        dict lappend new_loads [$net getId] [list [$flop findITerm D] [dict get $targets $name]]
    }
}

# =============================================================================
# Changed registers
# =============================================================================

# The D input moves to the new cone, and the old logic that no longer
# drives anything goes, back to the first cell with another load
set swept {}
set swept_nets {}
foreach entry $eco1_targets {
    lassign $entry name kind clock d q
    if {$kind ne "changed"} continue
    set inst [$block findInst [sao::db_name $name]]
    if {$inst eq "NULL"} { error "eco1_edit: changed register $name is not in the database" }
    if {![dict exists $cone_nets $d]} { error "eco1_edit: the D input of $name is not driven by a new gate" }
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [dict get $cone_nets $d]

    set queue [list $old]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [$net getBTermCount] > 0} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        dict set swept [$driver getName] [list [$master getName] [$driver getLocation]]
        lappend swept_nets [$net getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
}

# =============================================================================
# Scan chains
# =============================================================================

# ----------------------------------------------------------------------------- chains as built
proc sao::chains {block} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set flops {}
        set next [scan::si_loads [scan::inner_net [$block findBTerm "scan_in\[$chain\]"]]]
        while {[llength $next] == 1} {
            set flop [lindex $next 0]
            lappend flops $flop
            if {[llength $flops] > 100000} { error "eco1_edit: chain $chain does not end" }
            set next [scan::si_loads [[$flop findITerm QN] getNet]]
        }
        if {[llength $next] > 1} { error "eco1_edit: chain $chain forks after [[lindex $flops end] getName]" }
        lappend chains $flops
    }
    return $chains
}

# A chain as entries {flop centre leaf arrival}, the arrival being the
# early clock arrival at FF, where shift hold is timed
proc sao::chain_entries {flops} {
    set entries {}
    foreach flop $flops {
        set pin [get_pins "[$flop getName]/CLK"]
        lappend entries [list $flop [sao::centre $flop] [[[$flop findITerm CLK] getNet] getName] \
            [sao::clock_time $pin fast min]]
    }
    return $entries
}

# A new flop takes the place of the launching flop for the flop after it,
# with the delay cells between them, and is itself fed straight from the
# launching flop. The cost in um is the detour, 10 um for each clock-net
# change that it adds, and 1 um for each picosecond between the new flop's
# clock and the launching flop's, since a shift step sees that as hold
# once the delay cells no longer match.
proc sao::insertion {entries new dbu} {
    lassign $new - point leaf arrival
    set best ""
    set count [llength $entries]
    for {set i 0} {$i < $count - 1} {incr i} {
        lassign [lindex $entries $i] before before_point before_leaf before_arrival
        lassign [lindex $entries [expr {$i + 1}]] after after_point after_leaf after_arrival
        if {[regexp {_sync\.stage} [$before getName]]} continue
        set detour [expr {double([sao::distance $point $before_point] + [sao::distance $point $after_point] \
            - [sao::distance $before_point $after_point]) / $dbu}]
        set changes [expr {($before_leaf ne $leaf) + ($after_leaf ne $leaf) - ($before_leaf ne $after_leaf)}]
        set cost [expr {$detour + 10.0 * $changes + abs($arrival - $before_arrival)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $i] }
    }
    return $best
}

set chains [sao::chains $block]
set lengths_before [lmap flops $chains { llength $flops }]
set entries {}
for {set chain 1} {$chain < 8} {incr chain} {
    dict set entries $chain [sao::chain_entries [lindex $chains $chain]]
}
dict for {name entry} $new_flops {
    set neighbour [$block findInst [dict get $entry neighbour]]
    dict set new_flops $name entry [list [dict get $entry inst] [dict get $targets $name] [dict get $entry leaf] \
        [sao::clock_time [get_pins "[$neighbour getName]/CLK"] fast min]]
}

# ----------------------------------------------------------------------------- assignment
# The nearest clk chain with room, pairs taken by increasing cost. Chain 0
# holds only fab_clk flops.
set offers {}
dict for {name entry} $new_flops {
    for {set chain 1} {$chain < 8} {incr chain} {
        lassign [sao::insertion [dict get $entries $chain] [dict get $entry entry] $dbu] cost
        lappend offers [list $cost $name $chain]
    }
}
set chain_of {}
set taken {}
foreach offer [lsort -real -index 0 $offers] {
    lassign $offer cost name chain
    if {[dict exists $chain_of $name]} continue
    if {[dict exists $taken $chain] && [dict get $taken $chain] >= $flops_per_chain} continue
    dict set chain_of $name $chain
    dict incr taken $chain
}
if {[dict size $chain_of] != [dict size $new_flops]} { error "eco1_edit: the clk chains have no room for every new flop" }

# ----------------------------------------------------------------------------- stitching
# The pin on the launching flop's output net that leads to the next flop's
# scan input, which is that input itself or the first delay cell
proc sao::scan_branch {before after} {
    set source [[[$before findITerm QN] getNet] getName]
    set pin [$after findITerm SI]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {[$net getName] eq $source} { return $pin }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set pin [$driver findITerm A]
    }
    error "eco1_edit: no repeater path from [$before getName] to [$after getName]/SI"
}

foreach name $order {
    set chain [dict get $chain_of $name]
    set flop [dict get $new_flops $name inst]
    set new [dict get $new_flops $name entry]
    lassign [sao::insertion [dict get $entries $chain] $new $dbu] cost index
    set before [lindex [dict get $entries $chain] $index 0]
    set after [lindex [dict get $entries $chain] [expr {$index + 1}] 0]
    set branch [sao::scan_branch $before $after]
    $branch disconnect
    $branch connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [[$before findITerm QN] getNet]
    dict set entries $chain [linsert [dict get $entries $chain] [expr {$index + 1}] $new]
    dict set new_flops $name chain $chain
    dict set new_flops $name cost $cost
}
set chains [sao::chains $block]
set lengths_after [lmap flops $chains { llength $flops }]
dict for {name entry} $new_flops {
    dict set new_flops $name position [lsearch -exact [lindex $chains [dict get $entry chain]] [dict get $entry inst]]
}

# =============================================================================
# Branches
# =============================================================================

# The resizer may not touch a released net, so new loads far from the
# driver of their copy would load it with a long new wire: in run 15 the
# scan input of a new flop 240 um from the register before it in its
# chain, with its delay cell, took that register's QN net to 453 ps of
# slew at SS against 320. New loads of a released net, anchor inputs and
# scan inputs alike, that lie further than the reach from its driver's pin
# take a buffer beside that pin instead. The released net then gains one
# input pin and a short wire, and the new net behind the buffer is the
# resizer's to repair. A buffer on a scan hop keeps the chain, as the
# chain tracing passes buffers.
dict for {name entry} $new_flops {
    set si [[dict get $entry inst] findITerm SI]
    if {![dict exists $start_pins [[$si getNet] getName]]} continue
    dict lappend new_loads [[$si getNet] getId] [list $si [dict get $targets $name]]
}
set branch_master  BUFx2_ASAP7_75t_L
set branch_reach_um 15.0
if {[env_var_exists_and_non_empty ECO1_BRANCH_REACH_UM]} { set branch_reach_um $::env(ECO1_BRANCH_REACH_UM) }
set branch_lines {}
dict for {net_id loads} $new_loads {
    set net [odb::dbNet_getNet $block $net_id]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [sao::centre [$driver getInst]] x y }
    set reach 0
    foreach load $loads {
        set reach [expr {max($reach, [sao::distance [list $x $y] [lindex $load 1]])}]
    }
    if {$reach <= $branch_reach_um * $dbu} continue
    set index [llength $branch_lines]
    set buffer [odb::dbInst_create $block [$db findMaster $branch_master] eco1_branch$index]
    set branch [odb::dbNet_create $block eco1_branch_net$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
    }
    lappend new_cells $buffer
    dict set targets [$buffer getName] [list $x $y]
    sao::put $buffer [list $x $y]
    lappend branch_lines [format "%-22s %-40s %-44s %5d %8.1f" [$buffer getName] [$net getName] \
        "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [llength $loads] [expr {double($reach) / $dbu}]]
}


# =============================================================================
# Wires near new cells
# =============================================================================

# Boxes of a wire on M1 and M2, and of its vias down to them, as
# {x0 y0 x1 y1}. The path iterator reuses its shape, so each box is read
# at once.
proc sao::low_boxes {wire} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in {M1 M2}} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    return $boxes
}

# Boxes by placement row, each with a tag
proc sao::row_index {entries} {
    set index {}
    foreach entry $entries {
        lassign $entry x0 y0 x1 y1
        for {set row [expr {$y0 / $::row_height}]} {$row <= ($y1 - 1) / $::row_height} {incr row} {
            dict lappend index $row $entry
        }
    }
    return $index
}

# Tag of the first indexed box that overlaps the given one, or nothing
proc sao::overlap {index x0 y0 x1 y1} {
    for {set row [expr {$y0 / $::row_height}]} {$row <= ($y1 - 1) / $::row_height} {incr row} {
        if {![dict exists $index $row]} continue
        foreach entry [dict get $index $row] {
            lassign $entry ex0 ey0 ex1 ey1 tag
            if {$x0 < $ex1 && $ex0 < $x1 && $y0 < $ey1 && $ey0 < $y1} { return $tag }
        }
    }
    return ""
}

# A new cell's footprint reaches one M2 pitch beyond it on either side,
# where its pin access can still reach a held wire
set m2_pitch [[[$db getTech] findLayer M2] getPitch]
proc sao::footprints {cells} {
    set entries {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend entries [list [expr {[$box xMin] - $::m2_pitch}] [$box yMin] \
            [expr {[$box xMax] + $::m2_pitch}] [$box yMax] [$inst getName]]
    }
    return [sao::row_index $entries]
}

# Clock wires that the edits leave alone, which the route keeps exactly
proc sao::held_clock_boxes {} {
    set entries {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [sao::pins $net]} continue
        foreach box [sao::low_boxes [$net getWire]] { lappend entries [concat $box [list $name]] }
    }
    return [sao::row_index $entries]
}

# =============================================================================
# Legalization
# =============================================================================

# New cells go into filler space near their places. Every other placed cell
# is LOCKED for the detailed placement and PLACED again after it. Fillers
# inside a window round each new cell are taken out for the placement, and
# those that no new cell covers afterwards go back exactly as they were.
# A filler stays where a held clock wire runs on M1 or M2 within one M2
# pitch of it, because the route cannot move that wire off a new cell's
# pins. Returns the fillers that new cells took.
proc sao::legalize {cells window_x window_y} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set windows {}
    set names {}
    foreach inst $cells {
        dict set names [$inst getName] 1
        lassign [sao::centre $inst] x y
        set box [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
        for {set row [expr {[lindex $box 1] / $row_height}]} {$row <= [lindex $box 3] / $row_height} {incr row} {
            dict lappend windows $row $box
        }
    }

    set clock_boxes [sao::held_clock_boxes]
    set under_clock 0
    set locked {}
    set taken_out {}
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            set row [expr {$y / $row_height}]
            if {![dict exists $windows $row]} { set windows_here {} } else { set windows_here [dict get $windows $row] }
            set x1 [expr {$x + [$master getWidth]}]
            set y1 [expr {$y + [$master getHeight]}]
            foreach box $windows_here {
                lassign $box wx0 wy0 wx1 wy1
                if {$x < $wx1 && $wx0 < $x1 && $y < $wy1 && $wy0 < $y1} {
                    if {[sao::overlap $clock_boxes [expr {$x - $::m2_pitch}] $y [expr {$x1 + $::m2_pitch}] $y1] ne ""} {
                        incr under_clock
                        break
                    }
                    lappend taken_out [list [$inst getName] [$master getName] [list $x $y] [$inst getOrient]]
                    odb::dbInst_destroy $inst
                    set inst ""
                    break
                }
            }
            if {$inst eq ""} continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Fillers back where no new cell lies
    set covered {}
    foreach inst $cells {
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row < [$box yMax] / $row_height} {incr row} {
            dict lappend covered $row [list [$box xMin] [$box xMax]]
        }
    }
    set removed {}
    foreach filler $taken_out {
        lassign $filler name master_name location orient
        lassign $location x y
        set master [[ord::get_db] findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set hit 0
        set row [expr {$y / $row_height}]
        if {[dict exists $covered $row]} {
            foreach span [dict get $covered $row] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x1} { set hit 1 }
            }
        }
        if {$hit} {
            lappend removed $filler
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location} { error "eco1_edit: filler $name did not return to $location" }
    }

    # What a kept-out filler leaves beside the new cells is filled again
    # with the widest fill cells of its threshold voltage that fit. The
    # flow's filler placement cannot do it, as it takes no account of the
    # fillers already placed.
    set fill_masters {}
    foreach name $::env(FILL_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} { lappend fill_masters [list [$master getWidth] $master] }
    }
    set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
    set filled 0
    foreach filler $removed {
        lassign $filler name master_name location orient
        lassign $location x y
        set flavour [lindex [split $master_name _] end]
        set x1 [expr {$x + [[[ord::get_db] findMaster $master_name] getWidth]}]
        set row [expr {$y / $row_height}]
        set spans [lsort -integer -index 0 [dict get $covered $row]]
        set segments {}
        set from $x
        foreach span $spans {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $from || $span_x0 >= $x1} continue
            if {$span_x0 > $from} { lappend segments [list $from $span_x0] }
            set from [expr {max($from, $span_x1)}]
        }
        if {$from < $x1} { lappend segments [list $from $x1] }
        foreach segment $segments {
            lassign $segment from to
            while {$from < $to} {
                set chosen ""
                foreach candidate $fill_masters {
                    lassign $candidate width master
                    if {$width <= $to - $from && [lindex [split [$master getName] _] end] eq $flavour} {
                        set chosen $master
                        break
                    }
                }
                if {$chosen eq ""} { error "eco1_edit: no fill cell fits [expr {$to - $from}] dbu at $from $y" }
                set inst [odb::dbInst_create $block $chosen "eco1_fill_${row}_[expr {$from / $site_width}]"]
                $inst setOrient $orient
                $inst setLocation $from $y
                $inst setPlacementStatus PLACED
                set from [expr {$from + [$chosen getWidth]}]
                incr filled
            }
        }
    }
    puts "eco1_edit: [llength $cells] cells legalized, [llength $taken_out] fillers taken out, [llength $removed] kept out,\
        $filled fill cells added, $under_clock fillers left under held clock wires"
    return $removed
}

set window_x [expr {3 * $dbu}]
set window_y [expr {2 * $row_height + $row_height / 2}]
set fillers_removed [sao::legalize $new_cells $window_x $window_y]

# =============================================================================
# Touched nets and parasitics
# =============================================================================

# A net is touched when it is new or its pins changed. No released cell
# moves, which the comparison at the end confirms.
proc sao::touched {block start_pins} {
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [sao::pins $net]} {
            dict set touched $name $net
        }
    }
    return $touched
}

# Touched nets lose their wires and get new guides
proc sao::route_touched {touched} {
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    estimate_parasitics -placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
}

# Timing before routing is read in two views. In the extracted view every
# net of the start keeps the start's extraction, and the new nets take
# global-route estimates. A pin that joined a net of the start has no wire
# there, and a pin that left it leaves its wire behind. In the estimated
# view every touched net takes the global-route estimate instead. New
# paths are repaired against the worse of the two, and both are reported.
# Reading a SPEF drops every parasitic that the session held, estimates
# and an earlier SPEF alike, and a net that the file lacks is left with its
# pin loads alone. So each view reads one SPEF a corner: the start's
# extraction without the estimated nets, and those nets' sections from the
# estimate that the session writes. The SPEF reader reports each pin and
# net of the extraction that the edits removed or moved and leaves it out,
# so those messages are held back.
proc sao::parasitics {start_spef python {estimated {}}} {
    set dir $::env(RESULTS_DIR)
    set list_file $dir/5_eco1_estimated_nets.txt
    set file [open $list_file w]
    puts $file [join $estimated \n]
    close $file
    estimate_parasitics -global_routing -spef_file $dir/5_eco1_estimate.spef
    foreach message {1648 1650 1651} { suppress_message STA $message }
    foreach corner {slow fast} {
        set estimate $dir/5_eco1_estimate_$corner.spef
        if {![file exists $estimate]} { error "eco1_edit: the estimate did not write $estimate" }
        set spef $dir/5_eco1_view_$corner.spef
        puts [exec $python $::env(SAO_ROOT)/scripts/eco1_spef.py $start_spef $list_file $spef $estimate]
        read_spef -corner $corner $spef
        file delete $spef $estimate
    }
    foreach message {1648 1650 1651} { unsuppress_message STA $message }
    file delete $list_file
}

proc sao::lesser {a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    return [expr {min($a, $b)}]
}

# Returns the new-path table of the worse view, and for each view its table,
# summary line and worst setup and hold over the design. With final set,
# also the clock arrival at a released sink of each leaf that gained a flop
# and the port skew, in each view. The session is left in the extracted
# view.
proc sao::measure {endpoints touched_names start_spef python {final 0}} {
    set result {}
    set new_names {}
    foreach name $touched_names {
        if {![dict exists $::start_pins $name]} { lappend new_names $name }
    }
    foreach view {estimated extracted} estimated [list $touched_names $new_names] {
        sao::parasitics $start_spef $python $estimated
        dict set result $view table [sao::path_table $endpoints]
        dict set result $view line [sao::timing_line $view]
        dict set result $view worst [list [lindex [sao::worst max slow] 0] [lindex [sao::worst min fast] 0]]
        dict set result $view low_hold [sao::low_hold $::hold_target_ps]
        if {!$final} continue
        # Slew and capacitance against the Liberty limits over the design,
        # at each corner loaded, as sign-off's electrical check reads them
        dict set result $view electrical [list [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count] [sta::max_slew_check_slack_limit]]
        # and the worst slew at a pin of a touched net, with its limit
        set worst_slew [list 0.0 ""]
        foreach name $touched_names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > [lindex $worst_slew 0]} {
                    set worst_slew [list $slew [get_full_name $pin]]
                }
            }
        }
        dict set result $view touched_slew [concat $worst_slew [sta::max_slew_check_limit]]
        dict for {leaf state} $::leaf_sinks {
            set pin [get_pins "[lindex $state 1]/CLK"]
            dict set result $view leaves $leaf [list [sao::clock_time $pin slow max] [sao::clock_time $pin fast min]]
        }
        set registers [sao::port_registers clk]
        dict set result $view port_registers [llength $registers]
        foreach corner {slow fast} {
            dict set result $view skew $corner [sao::port_skew clk $corner $registers]
        }
    }
    set worse {}
    foreach a [dict get $result extracted table] b [dict get $result estimated table] {
        lassign $a endpoint setup_a hold_a
        lassign $b - setup_b hold_b
        lappend worse [list $endpoint [sao::lesser $setup_a $setup_b] [sao::lesser $hold_a $hold_b]]
    }
    dict set result worse $worse
    # Endpoints under the hold target in either view, with the lesser figure
    set low {}
    foreach view {extracted estimated} {
        foreach {pin hold} [dict get $result $view low_hold] {
            dict set low $pin [sao::lesser [expr {[dict exists $low $pin] ? [dict get $low $pin] : ""}] $hold]
        }
    }
    dict set result low_hold $low
    return $result
}

# Endpoints whose hold at FF lies under the limit over the design, as
# database pin names with their slack in ps; a port has no pin to delay
# and is listed under its own name
proc sao::low_hold {limit} {
    set rows {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $limit \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
            set name "port:[get_full_name $pin]"
        } else {
            set iterm [sta::sta_to_db_pin $pin]
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {![dict exists $rows $name]} { dict set rows $name [get_property $path slack] }
    }
    return $rows
}

# clk and fab_clk have no common period, which every path search would
# report again, as their crossings are bounded by maximum delays
suppress_message STA 1010

proc sao::nets_to_route {touched swept_nets} {
    set names [dict keys $touched]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend names [$net getName]
        }
    }
    return [lsort -unique [concat $names $swept_nets]]
}

set touched [sao::touched $block $start_pins]
sao::route_touched $touched

# =============================================================================
# New paths
# =============================================================================

# Endpoints of the new logic: every new and changed register, and the scan
# input of each flop that now follows a new flop
proc sao::pin_slack {pin side corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}

set endpoints {}
foreach entry $eco1_targets {
    set name [lindex $entry 0]
    lappend endpoints "[sao::db_name $name]/D"
    if {[lindex $entry 1] eq "new"} {
        lappend endpoints "[sao::db_name $name]/SI"
        set loads [scan::si_loads [[[$block findInst [sao::db_name $name]] findITerm QN] getNet]]
        foreach load $loads { lappend endpoints "[$load getName]/SI" }
    }
}
set endpoints [lmap endpoint [lsort -unique $endpoints] { set endpoint }]

proc sao::path_table {endpoints} {
    set rows {}
    foreach endpoint $endpoints {
        set pin [get_pins $endpoint]
        lappend rows [list $endpoint [sao::pin_slack $pin max slow] [sao::pin_slack $pin min fast]]
    }
    return $rows
}

proc sao::worst_of {rows column} {
    set worst ""
    foreach row $rows {
        set value [lindex $row $column]
        if {$value ne "" && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    return $worst
}

set measured [sao::measure $endpoints [sao::nets_to_route $touched {}] $start_spef $python 1]
set paths [dict get $measured worse]
sao::note [format "new paths after placement: setup at SS %.2f ps, hold at FF %.2f ps over %d endpoints" \
    [sao::worst_of $paths 1] [sao::worst_of $paths 2] [llength $paths]]

# =============================================================================
# Repair of the new paths
# =============================================================================

# Every net of the start is dont_touch for the resizer, so that it sizes and
# buffers only the new nets and never a released driver. Released cells stay
# free, as a delay cell in front of a scan input is inserted at that pin.
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set protected_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $start_pins [$net getName]]} continue
    lappend protected_nets $net
}

# Each new-path endpoint short of the hold margin at FF gets a delay cell
# in front of its own pin, one a pass, as long as setup at SS keeps its
# margin. The resizer's hold repair would also take released endpoints on
# the nets that the edits touched. A round ends with the new cells placed
# and the touched nets estimated again from their new guides, which can
# read a few picoseconds from the estimate that the cells were sized on.
unset_dont_use [get_lib_cells $hold_master]
set hold_cells 0
set released_repaired {}
set released_skipped {}
for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach row $paths {
        lassign $row endpoint setup hold
        if {$hold ne "" && $hold < $hold_margin_ps} {
            dict set short $endpoint [expr {max($hold_margin_ps - $hold, [dict exists $short $endpoint] ? [dict get $short $endpoint] : 0)}]
        }
    }
    # A released endpoint under the hold target joins the new-path endpoints,
    # and with them the repair to the margin, where setup has room for a
    # delay cell; the others are listed
    dict for {endpoint hold} [dict get $measured low_hold] {
        if {[lsearch -exact $endpoints $endpoint] >= 0 || [dict exists $released_skipped $endpoint]} continue
        if {[string match port:* $endpoint]} {
            dict set released_skipped $endpoint [list $hold "" "a port"]
            continue
        }
        set setup [sao::pin_slack [get_pins $endpoint] max slow]
        if {$setup ne "" && $setup < $setup_margin_ps + $released_setup_room_ps} {
            dict set released_skipped $endpoint [list $hold $setup "setup has no room"]
            continue
        }
        lappend endpoints $endpoint
        dict set released_repaired $endpoint [list $hold $setup]
        dict set short $endpoint [expr {$hold_margin_ps - $hold}]
    }
    if {$round > 1 && ![dict size $short]} break

    global_route -start_incremental
    if {$round == 1} {
        foreach net $protected_nets { $net setDoNotTouch 1 }
        repair_design -slew_margin 20 -cap_margin 10
        if {[sao::worst_of $paths 1] < $setup_margin_ps} {
            repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning -skip_buffer_removal
        }
        foreach net $protected_nets { $net setDoNotTouch 0 }
    }
    # The session holds the extracted view, so an endpoint gets as much more
    # hold there as the worse view was short of the margin
    dict for {endpoint deficit} $short {
        set pin [get_pins $endpoint]
        set goal [expr {[sao::pin_slack $pin min fast] + $deficit}]
        for {set pass 0} {$pass < 6} {incr pass} {
            set hold [sao::pin_slack $pin min fast]
            if {$hold eq "" || $hold >= $goal} break
            lassign [sao::centre [[$block findITerm $endpoint] getInst]] x y
            insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr hold_cells
            set setup [sao::pin_slack $pin max slow]
            if {$setup ne "" && $setup < $setup_margin_ps} break
        }
    }

    set repair_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [dict exists $new_names $name]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lappend repair_cells $inst
        lappend new_cells $inst
        dict set new_names $name 1
    }
    if {[llength $repair_cells]} {
        foreach filler [sao::legalize $repair_cells $window_x $window_y] {
            if {[dict exists $start_cells [lindex $filler 0]]} { lappend fillers_removed $filler }
        }
    }
    set touched [sao::touched $block $start_pins]
    sao::route_touched $touched
    set measured [sao::measure $endpoints [sao::nets_to_route $touched {}] $start_spef $python 1]
    set paths [dict get $measured worse]
    sao::note [format "repair round %d: %d delay cells so far, new paths setup at SS %.2f ps, hold at FF %.2f ps" \
        $round $hold_cells [sao::worst_of $paths 1] [sao::worst_of $paths 2]]
}

# =============================================================================
# Fill and checks
# =============================================================================

global_connect
check_placement -verbose

set moved {}
set resized {}
set lost {}
set fillers_by_name {}
foreach filler $fillers_removed { dict set fillers_by_name [lindex $filler 0] $filler }
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $fillers_by_name $name] && ![dict exists $swept $name]} { lappend lost $name }
        continue
    }
    lassign $state master location orient status
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        lappend moved $name
    }
}

# A held signal wire on M1 or M2 within a new cell's footprint would meet
# the cell's pin access, and the route cannot move a held wire. Such nets
# lose their wires and are routed again on the guides of the start.
set footprints [sao::footprints $new_cells]
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    foreach box [sao::low_boxes [$net getWire]] {
        if {[sao::overlap $footprints {*}$box] ne ""} {
            lappend rerouted [$net getName]
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}

# Every touched net leaves without a wire and with guides for the route
set unrouted {}
set touched_names [lsort [sao::nets_to_route $touched {}]]
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} { lappend unrouted $name }
}


# =============================================================================
# Report
# =============================================================================

proc sao::um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set added {}
foreach inst $new_cells { dict incr added [[$inst getMaster] getName] }
set added_count [llength $new_cells]
set clock_nets 0
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_nets }
}

sao::note ""
sao::note "Start database $start_odb"
sao::note "Resynthesized netlist $netlist"
sao::note ""
sao::note "New registers, with the clock leaf of their stage and their place in the scan chains"
sao::note [format "%-36s %-20s %-36s %5s %8s %9s %9s" register master leaf chain position x_um y_um]
foreach name $order {
    set entry [dict get $new_flops $name]
    lassign [sao::centre [dict get $entry inst]] x y
    sao::note [format "%-36s %-20s %-36s %5d %8d %9s %9s" $name [dict get $entry master] [dict get $entry leaf] \
        [dict get $entry chain] [dict get $entry position] [sao::um $x] [sao::um $y]]
}
sao::note ""
foreach entry $eco1_targets {
    lassign $entry name kind clock d
    if {$kind ne "changed"} continue
    set driver ""
    foreach iterm [[[[$block findInst [sao::db_name $name]] findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    sao::note "Changed register $name takes D from $driver"
}
sao::note ""
set text {}
dict for {master count} $added { lappend text "$count $master" }
sao::note "Cells added $added_count: [join $text {, }]"
sao::note "Cells removed by the sweep [dict size $swept]: [join [lsort [dict keys $swept]] {, }]"
sao::note "Fillers removed under new cells [llength $fillers_removed] (5_eco1_fillers.txt)"
sao::note "Anchor inputs connected [set anchor_loads], on copies of [dict size $anchor_copies] existing signals"
sao::note [format "Branch buffers %d, on released nets whose new loads lie over %.1f um from the driver's pin:" \
    [llength $branch_lines] $branch_reach_um]
if {[llength $branch_lines]} {
    sao::note [format "%-22s %-40s %-44s %5s %8s" buffer "released net" driver loads reach_um]
    foreach line $branch_lines { sao::note $line }
}
sao::note "Nets touched [llength $touched_names], of which $clock_nets clock nets (5_eco1_nets.txt)"
sao::note "Held nets over new cells rerouted [llength $rerouted]: [join [lsort $rerouted] {, }]"
sao::note ""
sao::note "Clock leaves that gained a flop (5_eco1_leaves.txt). The clock arrival of one released sink of"
sao::note "each, in ps, is given at the start and in the estimated view, as the extracted view keeps the"
sao::note "start's leaf wire."
sao::note [format "%-36s %-30s %6s %4s %17s %17s" leaf source sinks new "SS late" "FF early"]
dict for {leaf state} $leaf_sinks {
    lassign $state sinks neighbour slow_before fast_before
    lassign [dict get $measured estimated leaves $leaf] slow_after fast_after
    sao::note [format "%-36s %-30s %6d %4d %8.2f %8.2f %8.2f %8.2f" $leaf \
        [sao::clock_source [$block findNet $leaf]] $sinks [dict get $leaf_load $leaf] \
        $slow_before $slow_after $fast_before $fast_after]
}
if {[dict size $blocked_leaves]} {
    sao::note "Stage leaves passed over: [join [lmap {leaf reason} $blocked_leaves { string cat $leaf " (" $reason ")" }] {, }]"
}
sao::note ""
sao::note "Scan chain lengths before [join $lengths_before { }], after [join $lengths_after { }]"
sao::note ""
sao::note "Timing before routing, in ps. Extracted: the start's extraction on every net of the start and"
sao::note "global-route estimates on the new nets. Estimated: global-route estimates on every touched net."
sao::note $timing_before
sao::note [dict get $measured extracted line]
sao::note [dict get $measured estimated line]
sao::note [format "Released endpoints under the hold target of %.1f ps at FF, in the worse view: %d took delay cells\
    and are listed with the new-path endpoints below, %d were left" $hold_target_ps [dict size $released_repaired] \
    [dict size $released_skipped]]
dict for {endpoint entry} $released_repaired {
    lassign $entry hold setup
    sao::note [format "  repaired %-44s hold %7.2f ps, setup at SS %s ps" [sao::plain_name $endpoint] $hold \
        [expr {$setup eq "" ? "-" : [format %.2f $setup]}]]
}
dict for {endpoint entry} $released_skipped {
    lassign $entry hold setup reason
    sao::note [format "  left     %-44s hold %7.2f ps, setup at SS %s ps, %s" [sao::plain_name $endpoint] $hold \
        [expr {$setup eq "" ? "-" : [format %.2f $setup]}] $reason]
}
sao::note "New-path endpoints, and released endpoints that took delay cells, extracted view and then estimated view:"
sao::note [format "%-44s %9s %9s %9s %9s" endpoint "setup SS" "hold FF" "setup SS" "hold FF"]
foreach row [dict get $measured extracted table] other [dict get $measured estimated table] {
    lassign $row endpoint setup hold
    lassign $other - setup_estimated hold_estimated
    set values {}
    foreach value [list $setup $hold $setup_estimated $hold_estimated] {
        lappend values [expr {$value eq "" ? "-" : [format %.2f $value]}]
    }
    sao::note [format "%-44s %9s %9s %9s %9s" [sao::plain_name $endpoint] {*}$values]
}
sao::note ""
sao::note [format "Port skew of clk before routing against the sign-off mean, limit %.2f ps, %d port registers" \
    $port_skew_limit_ps [dict get $measured extracted port_registers]]
foreach corner {slow fast} {
    lassign [dict get $skew_before $corner] skew register arrival mean
    sao::note [format "  %-4s %-9s %6.2f ps (%s at %.2f, mean %.2f)" $corner start $skew [sao::plain_name $register] $arrival $mean]
    foreach view {extracted estimated} {
        lassign [dict get $measured $view skew $corner] skew register arrival mean
        sao::note [format "  %-4s %-9s %6.2f ps (%s at %.2f, mean %.2f)" $corner $view $skew [sao::plain_name $register] $arrival $mean]
    }
}

# ----------------------------------------------------------------------------- verdict
set checks {}
proc sao::check {name pass detail} {
    lappend ::checks [list $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
}
set per_chain {}
dict for {name entry} $new_flops { dict incr per_chain [dict get $entry chain] }
set chain_counts [dict values $per_chain]
set clk_lengths [lrange $lengths_after 1 end]
sao::check cells_added [expr {$added_count < $cells_ceiling}] "$added_count, under $cells_ceiling"
sao::check nets_rerouted [expr {[llength $touched_names] <= $nets_ceiling}] \
    "[llength $touched_names] nets to route, [llength $rerouted] of them held nets over new cells, at most $nets_ceiling"
sao::check registers [expr {[dict size $new_flops] == [llength [lsearch -all -index 1 $eco1_targets new]]}] \
    "[dict size $new_flops] new, [llength [lsearch -all -index 1 $eco1_targets changed]] changed"
sao::check released_cells [expr {![llength $moved] && ![llength $resized] && ![llength $lost]}] \
    "[llength $moved] moved, [llength $resized] resized, [llength $lost] removed unlisted [lrange $lost 0 4]"
sao::check chains [expr {[lindex $lengths_after 0] == [lindex $lengths_before 0] && ![dict exists $per_chain 0]
    && [tcl::mathfunc::max {*}$chain_counts] <= $flops_per_chain
    && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 2}] \
    "new flops per chain [lsort -stride 2 -integer -index 0 $per_chain], clk chain lengths $clk_lengths"
sao::check guides [expr {![llength $unrouted]}] "[llength $unrouted] touched nets without guides [lrange $unrouted 0 4]"
set setup_new [sao::worst_of $paths 1]
set hold_new [sao::worst_of $paths 2]
sao::check new_paths [expr {$setup_new >= $setup_target_ps && $hold_new >= $hold_target_ps}] \
    [format "setup %.2f ps, hold %.2f ps, targets %.1f and %.1f" $setup_new $hold_new $setup_target_ps $hold_target_ps]
# Over the design the edit must keep the targets, or where the start
# already lies below one, the start's own figure. Hold below the target is
# repaired at released endpoints, so the start's figure stands for hold
# only where an endpoint was left.
lassign [dict get $measured extracted worst] setup_all hold_all
lassign $worst_before setup_start hold_start
set setup_floor [expr {min($setup_target_ps, $setup_start)}]
set hold_floor [expr {[dict size $released_skipped] ? min($hold_target_ps, $hold_start) : $hold_target_ps}]
sao::check all_paths [expr {$setup_all >= $setup_floor && $hold_all >= $hold_floor}] \
    [format "setup %.2f ps, hold %.2f ps, extracted view; at least %.2f and %.2f (targets, or the start's figure where no repair applies)" \
        $setup_all $hold_all $setup_floor $hold_floor]
set skew_worst 0.0
foreach view {extracted estimated} {
    foreach corner {slow fast} {
        set skew_worst [expr {max($skew_worst, [lindex [dict get $measured $view skew $corner] 0])}]
    }
}
sao::check port_skew [expr {$skew_worst <= $port_skew_limit_ps}] [format "%.2f ps, limit %.2f" $skew_worst $port_skew_limit_ps]
# No pin over the Liberty limits in either view; the worst slew on a
# touched net is given for each
set electrical_pass 1
set electrical_text {}
foreach view {extracted estimated} {
    lassign [dict get $measured $view electrical] slews caps ratio
    lassign [dict get $measured $view touched_slew] slew pin limit
    if {$slews || $caps} { set electrical_pass 0 }
    lappend electrical_text [format "%s %d slew and %d capacitance pins over the limit, least slew slack %.2f of\
        the limit, worst touched-net slew %.1f ps at %s (limit %.1f)" $view $slews $caps $ratio $slew \
        [sao::plain_name $pin] $limit]
}
sao::check electrical $electrical_pass [join $electrical_text {; }]

sao::note ""
set failed 0
foreach check $checks {
    lassign $check name verdict detail
    if {$verdict eq "FAIL"} { incr failed }
    sao::note [format "%-16s %-4s %s" $name $verdict $detail]
}
sao::note "minutes [expr {([clock seconds] - $start_time) / 60}]"

# =============================================================================
# Outputs
# =============================================================================

proc sao::write_list {name lines} {
    set file [open [file join $::env(RESULTS_DIR) $name] w]
    foreach line $lines { puts $file $line }
    close $file
}

write_db $results/5_eco1_edit.odb
file copy -force $start_sdc $results/5_eco1_edit.sdc
sao::write_list 5_eco1_nets.txt $touched_names
sao::write_list 5_eco1_fillers.txt [lsort [lmap filler $fillers_removed { lindex $filler 0 }]]
sao::write_list 5_eco1_swept.txt [lsort [dict keys $swept]]
sao::write_list 5_eco1_leaves.txt [lsort [dict keys $leaf_sinks]]
file delete $registers_file $old_file

set report [open $::env(REPORTS_DIR)/eco1_edit.txt w]
foreach line $report_lines { puts $report $line }
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report
