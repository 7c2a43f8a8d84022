# =============================================================================
# scan_replace.tcl  Plain flops to scan flops, chains left open
# =============================================================================

# Every DFFHQN* becomes SDFHx1 with SE on scan_en. SI is tied low by one
# TIELO cell until the chains are stitched after global placement.

set db     [ord::get_db]
set block  [ord::get_db_block]
set scan   [$db findMaster SDFHx1_ASAP7_75t_L]
set tielo  [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: port scan_en drives no net"
}

set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie     [odb::dbInst_create $block $tielo scan_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFFHQN* [$master getName]]} continue

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr replaced
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr left
        puts "scan_replace: [$inst getName] ($master) has no scan equivalent"
    }
}
if {$left > 0} {
    error "scan_replace: $left registers are not scan flops"
}
puts "scan_replace: $replaced flops replaced by [$scan getName]"
