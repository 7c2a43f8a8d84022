# =============================================================================
# eco1_route_splice.tcl  Routed nets spliced into the ECO 1 edit
# =============================================================================

set start [clock seconds]
read_db [file join $::env(RESULTS_DIR) $::env(ECO1_EDIT_DB)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(SAO_ROOT)/flow/clock_wires.tcl
set scratch $::env(RESULTS_DIR)/eco1_route
set report [open $::env(REPORTS_DIR)/5_eco1_route.txt a]

# ----------------------------------------------------------------------------- held wires
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set held [$net getName] [list $net [sao::wire_code $wire]]
}

# ----------------------------------------------------------------------------- block vias
set file [open $scratch/wires.txt]
set wires {}
set vias 0
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "wire"} {
        lappend wires [lrange $line 1 2]
        continue
    }
    lassign $line kind name rule values
    if {[$block findVia $name] ne "NULL"} continue
    set via [odb::dbVia_create $block $name]
    set params [odb::new_dbViaParams]
    foreach {field value} $values {
        if {$field in {TopLayer CutLayer BottomLayer}} { set value [$tech findLayer $value] }
        $params set$field $value
    }
    $via setViaParams $params
    if {$rule ne ""} { $via setViaGenerateRule [$tech findViaGenerateRule $rule] }
    incr vias
}
close $file

# ----------------------------------------------------------------------------- splice
set routed 0
foreach entry $wires {
    lassign $entry name named
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco1_route: routed net $name is missing or has a wire in the edited database"
    }
    set ops {}
    foreach op $named {
        switch -- [lindex $op 0] {
            path      { set op [list path [$tech findLayer [lindex $op 1]]] }
            junction  -
            short     -
            vwire     { set op [list [lindex $op 0] [lindex $op 1] [$tech findLayer [lindex $op 2]]] }
            via       { set op [list via [$block findVia [lindex $op 1]]] }
            tech_via  { set op [list tech_via [$tech findVia [lindex $op 1]]] }
            iterm     { set op [list iterm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]] }
            bterm     { set op [list bterm [$block findBTerm [lindex $op 1]]] }
            rule      {
                set op [list rule [[$block findNonDefaultRule [lindex $op 1]] getLayerRule \
                    [$tech findLayer [lindex $op 2]]]]
            }
        }
        if {"NULL" in $op} {
            error "eco1_route: $op of net $name is not in the edited database"
        }
        lappend ops $op
    }
    set wire [odb::dbWire_create $net]
    sao::encode_wire $wire $ops ROUTED
    if {[sao::wire_ops $wire] ne $ops} {
        error "eco1_route: the wire of net $name did not come out as routed"
    }
    incr routed
}

# ----------------------------------------------------------------------------- checks
set changed {}
dict for {name entry} $held {
    lassign $entry net code
    set wire [$net getWire]
    if {$wire eq "NULL" || [sao::wire_code $wire] ne $code} { lappend changed $name }
}
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] >= 2} { lappend open [$net getName] }
}
set file [open $::env(REPORTS_DIR)/5_eco1_route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_route_antennas.log]

puts $report "spliced: $routed nets routed ($vias new block vias)"
puts $report "router markers $markers"
puts $report "held wires compared [dict size $held], changed [llength $changed]"
foreach name [lrange $changed 0 19] { puts $report "  changed: $name" }
puts $report "nets of two or more pins without a wire: [llength $open]"
foreach name [lrange $open 0 19] { puts $report "  open: $name" }
puts $report "nets with antenna violations: $antennas"

# ----------------------------------------------------------------------------- fill
# Gaps that the edit left where it removed fillers are filled again here.
# Fillers have no signal pins, so no wire changes.
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts $report "fillers placed [expr {[llength [$block getInsts]] - $cells}]"

# ----------------------------------------------------------------------------- totals
set minutes [expr {([clock seconds] - $start) / 60.0}]
set file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file
set peak [expr {$peak / 1048576.0}]
puts $report [format "splice minutes %.1f, peak %.1f GB" $minutes $peak]
flush $report
set file [open $::env(REPORTS_DIR)/5_eco1_route.txt]
foreach {line step step_minutes step_peak} [regexp -all -inline -line \
    {^(export|route) minutes ([0-9.]+), peak ([0-9.]+) GB} [read $file]] {
    set minutes [expr {$minutes + $step_minutes}]
    set peak [expr {max($peak, $step_peak)}]
}
close $file
puts $report [format "minutes %.1f in all, peak %.1f GB (largest session)" $minutes $peak]

if {$markers > 0 || [llength $changed] > 0 || [llength $open] > 0 || $antennas > 0} {
    puts $report FAIL
    close $report
    error "eco1_route: the route is not complete, see 5_eco1_route.txt"
}
write_db [file join $::env(RESULTS_DIR) $::env(ECO1_ROUTED_DB)]
file copy -force [file join $::env(RESULTS_DIR) $::env(ECO1_SDC)] \
    [file join $::env(RESULTS_DIR) [file rootname $::env(ECO1_ROUTED_DB)].sdc]
puts $report PASS
close $report
