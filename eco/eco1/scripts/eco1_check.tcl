# =============================================================================
# eco1_check.tcl  ECO 1 edit held against its start database
# =============================================================================

# Run in openroad through the flow's environment, after flow/eco1_edit.tcl.
# ECO1_CHECK_DB names the database to check (default: the edit), and
# ECO1_START_ODB the start (default: the base variant's final database).
# The cones and the edit's lists are read from the variant's results
# folder. Every item prints PASS or FAIL, and the report ends in one verdict
# line.

source $::env(SAO_ROOT)/scripts/scan_trace.tcl

proc path_of {variable default} {
    set path $default
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { set path $::env($variable) }
    if {[file pathtype $path] ne "absolute"} { set path [file join $::env(RESULTS_DIR) $path] }
    return $path
}

set check_db  [path_of ECO1_CHECK_DB 5_eco1_edit.odb]
set start_odb [path_of ECO1_START_ODB ../base/6_final.odb]
set report_file [path_of ECO1_CHECK_REPORT $::env(REPORTS_DIR)/eco1_check.txt]
file delete -force $report_file

set results {}
proc item {name pass detail} {
    lappend ::results [list $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

# A list file of the edit as a dictionary of its lines
proc read_list {name} {
    set path [file join $::env(RESULTS_DIR) $name]
    if {![file exists $path]} { error "eco1_check: $path does not exist" }
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {$line ne ""} { dict set lines $line 1 }
    }
    close $file
    return $lines
}

# The stage whose descriptor flops each new register sits beside
set stages {
    u_input.queue_cut     u_input.queue
    u_input.bank_cut      u_input.bank_desc
    u_window.win_cut      u_window.win_desc
    u_stats.component_cut u_stats.component_desc
    u_stats.hand_cut      u_stats.hand_desc
}
set flops_per_chain 2
set cells_ceiling   300

proc plain {name} { return [string map [list "\\" ""] $name] }
proc escaped {name} { return [string map [list "\[" "\\\[" "\]" "\\\]"] $name] }

proc pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# =============================================================================
# Databases
# =============================================================================

source $::env(RESULTS_DIR)/5_eco1_cones.tcl
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start [[$start_db getChip] getBlock]
read_db $check_db
set block [ord::get_db_block]

set fillers [read_list 5_eco1_fillers.txt]
set swept   [read_list 5_eco1_swept.txt]
set leaves  [read_list 5_eco1_leaves.txt]
set listed  [read_list 5_eco1_nets.txt]

# =============================================================================
# New registers
# =============================================================================

# The port or clock gate at the root of a net, through buffers
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [list gate [plain [$driver getName]]] }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set problems {}
set new_registers {}
foreach entry $eco1_targets {
    lassign $entry name kind clock
    if {$kind ne "new"} continue
    set flop [$block findInst [escaped $name]]
    if {$flop eq "NULL"} {
        lappend problems "$name is missing"
        continue
    }
    lappend new_registers $name $flop
    if {[$start findInst [escaped $name]] ne "NULL"} { lappend problems "$name is in the start database" }
    if {![string match SDFH* [[$flop getMaster] getName]]} { lappend problems "$name is [[$flop getMaster] getName]" }
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        lappend problems "$name has no clock"
        continue
    }
    if {[source_of $leaf] ne $clock} { lappend problems "$name is clocked from [source_of $leaf], not $clock" }
    if {![dict exists $leaves [$leaf getName]]} { lappend problems "[$leaf getName] of $name is not listed as a leaf" }
    regexp {^([^\[$]+)} $name -> base
    set stage [expr {[dict exists $stages $base] ? [dict get $stages $base] : ""}]
    set beside 0
    foreach iterm [$leaf getITerms] {
        set other [plain [[$iterm getInst] getName]]
        if {[string first "$stage\[" $other] == 0 || [string first "$stage\$" $other] == 0} { set beside 1 }
        if {[string match port_clkbuf_* $other] || [string match port_skew_* $other]} {
            lappend problems "[$leaf getName] of $name drives the port-chain buffer $other"
        }
    }
    if {!$beside} { lappend problems "[$leaf getName] of $name clocks no $stage flop" }
    if {[source_of [[$flop findITerm SE] getNet]] ne {port scan_en}} { lappend problems "$name SE is not on scan_en" }
}
item registers [expr {![llength $problems]}] "[expr {[llength $new_registers] / 2}] new; [join [lrange $problems 0 5] {; }]"

# ----------------------------------------------------------------------------- changed registers
set problems {}
foreach entry $eco1_targets {
    lassign $entry name kind
    if {$kind ne "changed"} continue
    set flop [$block findInst [escaped $name]]
    if {$flop eq "NULL"} {
        lappend problems "$name is missing"
        continue
    }
    set driver ""
    set net [[$flop findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver eq "" || [$start findInst [$driver getName]] ne "NULL"} {
        lappend problems "$name still takes D from a cell of the start"
    }
}
item changed [expr {![llength $problems]}] [join $problems "; "]

# =============================================================================
# Scan chains
# =============================================================================

proc chains {block} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set names {}
        set next [scan::si_loads [scan::inner_net [$block findBTerm "scan_in\[$chain\]"]]]
        while {[llength $next] == 1 && [llength $names] < 100000} {
            set flop [lindex $next 0]
            lappend names [$flop getName]
            set next [scan::si_loads [[$flop findITerm QN] getNet]]
        }
        lappend chains $names
    }
    return $chains
}

set before [chains $start]
set after  [chains $block]
set problems {}
set placed_in {}
set per_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set names [lindex $after $chain]
    set kept {}
    foreach name $names {
        if {[dict exists $new_registers [plain $name]]} {
            dict set placed_in [plain $name] [list $chain [lsearch -exact $names $name]]
            dict incr per_chain $chain
        } else {
            lappend kept $name
        }
    }
    if {$kept ne [lindex $before $chain]} { lappend problems "chain $chain changed its order of released flops" }
}
dict for {name flop} $new_registers {
    if {![dict exists $placed_in $name]} { lappend problems "$name is on no chain" }
}
if {[dict exists $per_chain 0]} { lappend problems "chain 0 took a new flop" }
dict for {chain count} $per_chain {
    if {$count > $flops_per_chain} { lappend problems "chain $chain took $count new flops" }
}
set lengths [lmap names $after { llength $names }]
set clk_lengths [lrange $lengths 1 end]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
    lappend problems "clk chains unbalanced"
}
set positions [lmap {name where} $placed_in { string cat $name " " [join $where :] }]
item chains [expr {![llength $problems]}] "lengths $lengths; [join [lrange $problems 0 5] {; }]"

# =============================================================================
# Placement
# =============================================================================

# Every cell of the start is where it was, with its master and orientation,
# unless it is listed as a filler taken by a new cell or a swept gate
set problems {}
set removed 0
foreach inst [$start getInsts] {
    set name [$inst getName]
    set other [$block findInst $name]
    if {$other eq "NULL"} {
        if {![dict exists $fillers $name] && ![dict exists $swept $name]} { lappend problems "$name removed unlisted" }
        incr removed
        continue
    }
    if {[dict exists $fillers $name] || [dict exists $swept $name]} { lappend problems "$name is listed as removed" }
    if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} { lappend problems "$name changed master" }
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
        lappend problems "$name moved"
    }
    if {[$inst getPlacementStatus] ne [$other getPlacementStatus]} { lappend problems "$name is [$other getPlacementStatus]" }
}
set added {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[$start findInst [$inst getName]] ne "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} { dict incr added [$master getName] }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] is not placed in the core"
    }
}
set legal [expr {![catch { check_placement } message]}]
if {!$legal} { lappend problems "check_placement: $message" }
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
item placement [expr {![llength $problems]}] \
    "$removed cells of the start removed ([dict size $fillers] fillers, [dict size $swept] swept); [join [lrange $problems 0 5] {; }]"
item cells_added [expr {$added_count < $cells_ceiling}] "$added_count, under $cells_ceiling: [join [lmap {master count} $added { string cat $count " " $master }] {, }]"

# ----------------------------------------------------------------------------- dead logic
# No gate of the edit, and no gate of the start that drove something there,
# is left driving nothing
set problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} continue
        set old [$start findInst [$inst getName]]
        if {$old eq "NULL"} {
            lappend problems "[$inst getName] is new and drives nothing"
            continue
        }
        set old_net [[$old findITerm [[$iterm getMTerm] getName]] getNet]
        if {$old_net ne "NULL" && [$old_net getITermCount] + [$old_net getBTermCount] > 1} {
            lappend problems "[$inst getName] drives nothing since the edit"
        }
    }
}
item swept [expr {![llength $problems]}] [join [lrange $problems 0 5] "; "]

# =============================================================================
# Touched nets
# =============================================================================

# A net whose pins changed, or that is new, is listed and has no wire but
# route guides. Every other net of the start keeps its wire.
set problems {}
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set old [$start findNet $name]
    set changed [expr {$old eq "NULL" || [pins $old] ne [pins $net]}]
    set wanted [expr {[$net getITermCount] + [$net getBTermCount] > 1}]
    if {$changed && $wanted} {
        incr touched
        if {![dict exists $listed $name]} { lappend problems "$name changed unlisted" }
    }
    if {[dict exists $listed $name]} {
        if {[$net getWire] ne "NULL"} { lappend problems "$name is listed and has a wire" }
        if {$wanted && ![llength [$net getGuides]]} { lappend problems "$name is listed and has no guide" }
    } elseif {$old ne "NULL" && [$old getWire] ne "NULL" && [$net getWire] eq "NULL"} {
        lappend problems "$name lost its wire unlisted"
    }
}
item nets [expr {![llength $problems]}] "$touched changed, [dict size $listed] listed; [join [lrange $problems 0 5] {; }]"

# =============================================================================
# Held wires over new cells
# =============================================================================

# The route holds every unlisted wire as it is, so no such wire may have a
# shape on M1 or M2, or a via down to them, within a new cell or one M2
# pitch to its left or right, where the cell's pin access would short it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
set low_layers {M1 M2}

set footprints {}
foreach inst [$block getInsts] {
    if {[$start findInst [$inst getName]] ne "NULL"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
        dict lappend footprints $row [list [expr {[$box xMin] - $pitch}] [$box yMin] \
            [expr {[$box xMax] + $pitch}] [$box yMax] [$inst getName]]
    }
}

proc cell_under {x0 y0 x1 y1} {
    for {set row [expr {$y0 / $::row_height}]} {$row <= ($y1 - 1) / $::row_height} {incr row} {
        if {![dict exists $::footprints $row]} continue
        foreach footprint [dict get $::footprints $row] {
            lassign $footprint fx0 fy0 fx1 fy1 name
            if {$x0 < $fx1 && $fx0 < $x1 && $y0 < $fy1 && $fy0 < $y1} { return $name }
        }
    }
    return ""
}

set problems {}
set over 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $listed [$net getName]]} continue
    set hit ""
    $iterator begin [$net getWire]
    while {$hit eq "" && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer ni $low_layers} continue
            set hit [cell_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$hit ne ""} {
                set hit "[$net getName] ([$net getSigType]) $layer at [$box xMin] [$box yMin] over $hit"
                break
            }
        }
    }
    if {$hit ne ""} {
        incr over
        lappend problems $hit
    }
}
item held_wires [expr {!$over}] "$over held nets over new cells; [join [lrange $problems 0 5] {; }]"

# =============================================================================
# Verdict
# =============================================================================

set report [open $report_file w]
puts $report "database $check_db against $start_odb"
foreach line $positions { puts $report "new flop $line" }
set failed 0
foreach result $results {
    lassign $result name verdict detail
    if {$verdict eq "FAIL"} { incr failed }
    set line [format "%-12s %-4s %s" $name $verdict $detail]
    puts $line
    puts $report $line
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "eco1_check: $verdict"
puts $report $verdict
close $report
