# =============================================================================
# test_clock_wires.tcl  Held-wire encoding on a routed database
# =============================================================================

# Run in openroad through the flow's environment (CHECK_ODB: a routed
# database). Every clock wire must come back exactly after FIXED and
# ROUTED, and the comparison must name a held wire that was removed and
# one that was shortened.

source $::env(SAO_ROOT)/flow/clock_wires.tcl
set report_file $::env(REPORTS_DIR)/test_clock_wires.txt
file delete -force $report_file
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set report [open $report_file w]
set failures 0

proc result {ok text} {
    global report failures
    puts $report "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} { incr failures }
}

set clocks {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend clocks $net
    }
}
result [expr {[llength $clocks] > 0}] "[llength $clocks] routed clock nets"

# Held and released untouched
set held [sao::hold_wires $clocks]
set fixed 0
set decoder [odb::dbWireDecoder]
foreach net $clocks {
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} { incr fixed }
}
result [expr {$fixed == [llength $clocks]}] "$fixed clock wires read as FIXED while held"
set changed [sao::release_wires $held]
result [expr {[llength $changed] == 0}] "[llength $changed] wires changed after holding and releasing"

# A removed wire and a shortened one must be named
set held [sao::hold_wires $clocks]
set removed [lindex $clocks 0]
set shortened [lindex $clocks end]
odb::dbWire_destroy [$removed getWire]
set ops [sao::wire_ops [$shortened getWire]]
while {[lindex $ops end 0] ni {point point_ext}} { set ops [lrange $ops 0 end-1] }
sao::encode_wire [$shortened getWire] [lrange $ops 0 end-1] FIXED
set changed [lsort [sao::release_wires $held]]
set expected [lsort [list [$removed getName] [$shortened getName]]]
result [expr {$changed eq $expected}] "bad input: changed wires named: $changed"

puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
puts "test_clock_wires: $report_file"
