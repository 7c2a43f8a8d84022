# =============================================================================
# eco1_clock_wires.tcl  Clock wires of ECO 1 against release 1.0.1
# =============================================================================

# Run in openroad through the flow's environment. START_ODB is the final
# database of 1.0.1, CHECK_ODB the ECO's, CHECK_LEAVES lists the clock nets
# that the ECO may change (the leaves that gained a flop), and CHECK_REPORT
# receives the verdict. Wires are compared by what they connect and where,
# with layers, vias, pins and rules by name, so that object numbers that a
# database renumbers do not count.

source $::env(SAO_ROOT)/flow/clock_wires.tcl
set report_file $::env(CHECK_REPORT)
file delete -force $report_file
set report [open $report_file w]
set failures 0

proc result {ok text} {
    global report failures
    puts $report "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} { incr failures }
}

proc wire_shape {wire} {
    set shape {}
    foreach entry [sao::wire_ops $wire] {
        set kind [lindex $entry 0]
        switch -- $kind {
            path     { lappend shape [list path [[lindex $entry 1] getName]] }
            junction -
            short -
            vwire    { lappend shape [list $kind [[lindex $entry 2] getName]] }
            via -
            tech_via -
            rule     { lappend shape [list $kind [[lindex $entry 1] getName]] }
            iterm    {
                set iterm [lindex $entry 1]
                lappend shape [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            bterm    { lappend shape [list bterm [[lindex $entry 1] getName]] }
            default  { lappend shape $entry }
        }
    }
    return $shape
}

proc clock_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set wire [$net getWire]
        dict set shapes [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_shape $wire]}]
    }
    return $shapes
}

# ----------------------------------------------------------------------------- databases
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start [clock_shapes [[$start_db getChip] getBlock]]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set now [clock_shapes $block]

set leaves {}
set file [open $::env(CHECK_LEAVES)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend leaves $line }
}
close $file

# ----------------------------------------------------------------------------- comparison
proc compare {start now leaves} {
    set changed {}
    dict for {name shape} $start {
        if {![dict exists $now $name] || [dict get $now $name] ne $shape} {
            lappend changed $name
        }
    }
    set added {}
    foreach name [dict keys $now] {
        if {![dict exists $start $name]} { lappend added $name }
    }
    set unlisted {}
    foreach name [concat $changed $added] {
        if {$name ni $leaves} { lappend unlisted $name }
    }
    return [list $changed $added $unlisted]
}

lassign [compare $start $now $leaves] changed added unlisted
result [expr {[dict size $start] > 0}] "[dict size $start] clock nets in 1.0.1, [dict size $now] in the ECO database"
puts $report "      listed leaves: [join $leaves {, }]"
puts $report "      changed: [llength $changed] ([join $changed {, }])"
puts $report "      added: [llength $added] ([join $added {, }])"
result [expr {[llength $unlisted] == 0}] "[llength $unlisted] clock wires changed or added but not listed: [join $unlisted {, }]"
foreach name $leaves {
    result [expr {$name in $changed || $name in $added}] "listed leaf $name differs from 1.0.1"
}

# ----------------------------------------------------------------------------- bad input
# An unlisted clock wire that loses its last segment must be named
set victim ""
foreach name [lsort [dict keys $now]] {
    if {$name ni $leaves && [dict get $now $name] ne "none"} {
        set victim $name
        break
    }
}
if {$victim eq ""} {
    result 0 "bad input: no unlisted routed clock net to shorten"
} else {
    set wire [[$block findNet $victim] getWire]
    set ops [sao::wire_ops $wire]
    while {[lindex $ops end 0] ni {point point_ext}} { set ops [lrange $ops 0 end-1] }
    sao::encode_wire $wire [lrange $ops 0 end-1] ROUTED
    dict set now $victim [wire_shape $wire]
    lassign [compare $start $now $leaves] bad_changed bad_added bad_unlisted
    result [expr {$victim in $bad_unlisted}] "bad input: shortened $victim is named"
}

puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
puts "eco1_clock_wires: $report_file"
