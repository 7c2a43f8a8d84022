# =============================================================================
# power_groups.tcl  Sign-off power by cell group
# =============================================================================

# Splits the sign-off's power per instance (power/instances.tsv of the
# sign-off run, at its power corner and workload) into the clock network,
# sequential, combinational and macro cells, with leakage on a line of its
# own. The sign-off adds the limits' SRAM allowance for the drop analysis to
# that sum. Both SRAM lines below it are estimates.

set odb    $::env(POWER_ODB)
set table  $::env(POWER_TABLE)
set limits $::env(POWER_LIMITS)
set output $::env(POWER_REPORT)
file mkdir [file dirname $output]
set report [open $output w]

proc fail {report text} {
    puts $report "FAIL  $text"
    puts $report FAIL
    close $report
    puts "power_groups: $text"
    exit 1
}

read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------- clock network
# Every buffer, inverter and clock gate reached from the clock ports before a
# register or macro clock pin
set clock_cells {}
set nets {}
foreach port {clk fab_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set through [expr {([string match BUF* $master] || [string match INV* $master]
                            || [string match HB* $master] || [string match CKINV* $master]) && $pin eq "A"}]
        if {[string match ICG* $master] && $pin eq "CLK"} { set through 1 }
        if {!$through || [dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# ----------------------------------------------------------------------------- groups
proc group_of {inst clock_cells} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master getType] ne "CORE"} { return physical }
    if {[dict exists $clock_cells [$inst getName]]} { return clock }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} { return sequential }
    return combinational
}

set groups {}
foreach inst [$block getInsts] {
    dict set groups [string map {\\ {}} [$inst getName]] [group_of $inst $clock_cells]
}

set source [open $table]
set header [gets $source]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail $report "unexpected header in $table: $header"
}
foreach group {clock sequential combinational macro physical} {
    foreach column {cells internal switching leakage total} { dict set sums $group $column 0.0 }
}
set rows 0
while {[gets $source line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} { fail $report "unparsed line in $table: $line" }
    if {![dict exists $groups $name]} { fail $report "$name of $table is not in the database" }
    set group [dict get $groups $name]
    dict set sums $group cells [expr {[dict get $sums $group cells] + 1}]
    foreach column {internal switching leakage total} value [list $internal $switching $leakage $total] {
        dict set sums $group $column [expr {[dict get $sums $group $column] + $value * 1e3}]
    }
    incr rows
}
close $source
if {$rows == 0} { fail $report "$table holds no instance" }

# ----------------------------------------------------------------------------- SRAM allowance
# The limits give a fixed SRAM power per macro for the drop analysis, which
# the sign-off adds whatever the activity
set allowance 0.0
set macros 0
set text [read [open $limits]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [[$inst getMaster] getName]
    if {![regexp "macro_mw\\.$name\\s*=\\s*(\[0-9.\]+)" $text -> milliwatts]} {
        fail $report "no macro_mw for $name in $limits"
    }
    set allowance [expr {$allowance + $milliwatts}]
    incr macros
}

# ----------------------------------------------------------------------------- report
puts $report [format "%-26s %7s %11s %11s %11s %11s" group cells internal_mw switching_mw leakage_mw total_mw]
set dynamic 0.0
set leakage 0.0
set sum 0.0
foreach group {clock sequential combinational macro physical} {
    set entry [dict get $sums $group]
    set label [dict get {clock "clock network" sequential sequential combinational combinational macro "macro (SRAM)"
                         physical "taps and fill"} $group]
    puts $report [format "%-26s %7d %11.3f %11.3f %11.3f %11.3f" $label [expr {int([dict get $entry cells])}] \
        [dict get $entry internal] [dict get $entry switching] [dict get $entry leakage] [dict get $entry total]]
    set leakage [expr {$leakage + [dict get $entry leakage]}]
    set sum [expr {$sum + [dict get $entry total]}]
}
puts $report [format "%-26s %7s %11s %11s %11s %11.3f" "leakage, all groups" "" "" "" "" $leakage]
puts $report [format "%-26s %7s %11s %11s %11s %11.3f" "instances" "" "" "" "" $sum]
puts $report [format "%-26s %7d %11s %11s %11s %11.3f" "SRAM allowance (estimate)" $macros "" "" "" $allowance]
puts $report [format "%-26s %7s %11s %11s %11s %11.3f" "total" "" "" "" "" [expr {$sum + $allowance}]]
puts $report ""
puts $report [format "The macros' internal power, %.3f mW, is the fakeram view's charge on every clock edge whether the macro is enabled or not (estimate)." \
    [dict get $sums macro internal]]
puts $report PASS
close $report
puts "power_groups: [expr {$sum + $allowance}] mW over $rows instances"
