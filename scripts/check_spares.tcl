# =============================================================================
# check_spares.tcl  Spare cell groups on the final database
# =============================================================================

# Run in openroad through the flow's environment. CHECK_ODB names the
# database and CHECK_SPEF its parasitics; without either the final database
# and its SPEF are read, and a database given without a SPEF is estimated
# from placement. CHECK_SPARES is the list of groups that the insertion
# wrote. Every item prints PASS or FAIL, and the report ends in one verdict
# line. An item that cannot be read or traced fails.

if {[info exists ::env(CHECK_ODB)]} {
    set odb_file  $::env(CHECK_ODB)
    set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
} else {
    set odb_file  $::env(RESULTS_DIR)/6_final.odb
    set spef_file $::env(RESULTS_DIR)/6_final.spef
}
set list_file   [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$::env(REPORTS_DIR)/spares.txt"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(SAO_ROOT)/build/checks/spares/check_spares.txt"}]
set table_file  [file rootname $report_file].tsv
set sdc_file    [expr {[info exists ::env(SAO_SDC_FILE)] ? $::env(SAO_SDC_FILE) : "$::env(SAO_ROOT)/constraints/sao_engine.sdc"}]
file mkdir [file dirname $report_file]
file delete -force $report_file $table_file

# ----------------------------------------------------------------------------- bars
# Every register must have a group within the reach. A spare flop's clock
# arrival at FF must lie within the span of the registers in reach on the
# branch that the list gives it (the ungated tree for flop_free), widened
# on both sides by the difference between the flow's hold repair margin
# (HOLD_SLACK_MARGIN, 10 ps) and the hold target at FF (5 ps), so that the
# flop can take over a repaired register's paths and keep the target. A
# flop with no register of that branch in reach is held to the registers
# on its own leaf. With none there either it cannot be judged, and fails.
set reach_um  30.0
set margin_ps 5.0

# ----------------------------------------------------------------------------- group mix
# Role, master and the net of its inputs
set mix {
    tiehi       TIEHIx1_ASAP7_75t_L   -
    tielo       TIELOx1_ASAP7_75t_L   -
    nand2_0     NAND2x1_ASAP7_75t_L   lo
    nand2_1     NAND2x1_ASAP7_75t_L   lo
    nor2_0      NOR2x1_ASAP7_75t_L    hi
    nor2_1      NOR2x1_ASAP7_75t_L    hi
    inv_0       INVx1_ASAP7_75t_L     lo
    inv_1       INVx1_ASAP7_75t_L     lo
    aoi22       AOI22x1_ASAP7_75t_L   lo
    oai22       OAI22x1_ASAP7_75t_L   hi
    ao22        AO22x1_ASAP7_75t_L    lo
    nand3       NAND3x1_ASAP7_75t_L   lo
    nor3        NOR3x1_ASAP7_75t_L    hi
    xor2        XOR2x1_ASAP7_75t_L    lo
    buf         BUFx4_ASAP7_75t_L     lo
    delay_0     HB4xp67_ASAP7_75t_L   lo
    delay_1     HB4xp67_ASAP7_75t_L   lo
    flop_free   SDFHx1_ASAP7_75t_L    flop
    flop_gated  SDFHx1_ASAP7_75t_L    flop
}
set roles {}
foreach {role master tie} $mix { dict set roles $role [list $master $tie] }
set tie_pin {tielo L tiehi H}

# =============================================================================
# Report
# =============================================================================

set results  {}
set sections {}
proc item {name pass detail} {
    global results
    set detail [regsub {;\s*$} $detail ""]
    lappend results [list $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
    puts [format "%-18s %-4s %s" $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

proc finish {} {
    global results sections report_file odb_file spef_file list_file
    set report [open $report_file w]
    puts $report "database    $odb_file"
    puts $report "parasitics  [expr {$spef_file eq {} ? {estimated from placement} : $spef_file}]"
    puts $report "groups      $list_file"
    puts $report "corner      FF only, func constraints, propagated clocks; arrival is the late rising edge at CLK"
    puts $report [format "bars        register within %.0f um of a group; spare flop arrival within its listed branch's span widened by %.1f ps" \
        $::reach_um $::margin_ps]
    puts $report ""
    set failed [expr {[llength $results] == 0}]
    foreach result $results {
        lassign $result name verdict detail
        if {$verdict eq "FAIL"} { incr failed }
        puts $report [format "%-18s %-4s %s" $name $verdict $detail]
    }
    foreach section $sections {
        puts $report ""
        puts $report $section
    }
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    puts "check_spares: $verdict"
    puts $report ""
    puts $report $verdict
    close $report
    exit [expr {$failed ? 1 : 0}]
}

proc um {value} { return [expr {$value / double($::dbu)}] }

# =============================================================================
# Reference list
# =============================================================================

# Fields are split on blanks and kept as written, so that an escaped net
# name (u_window.g_column\[0\].column_clk) matches the database.
set listed {}
set problems {}
if {[catch { open $list_file } channel]} {
    lappend problems "cannot read $list_file"
} else {
    set lines [split [read $channel] \n]
    close $channel
    set header [regexp -all -inline {\S+} [lindex $lines 0]]
    if {$header ne {group region x_um y_um clock gated_branch}} {
        lappend problems "unexpected header '[lindex $lines 0]'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields group region x y clock gated
        if {[llength $fields] != 6 || ![regexp {^spare_[0-9]+$} $group] ||
            ![string is double -strict $x] || ![string is double -strict $y] || $clock ni {clk fab_clk}} {
            lappend problems "line $number unparsed: '$line'"
            continue
        }
        if {[dict exists $listed $group]} {
            lappend problems "$group listed twice"
            continue
        }
        dict set listed $group [list $region $x $y $clock $gated]
    }
}
item reference [expr {[llength $problems] == 0 && [dict size $listed] > 0}] \
    "[dict size $listed] groups listed; [join [lrange $problems 0 4] {; }]"

# =============================================================================
# Database at the fast corner
# =============================================================================

if {[catch {
    foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
    read_db $odb_file
} message]} {
    item database 0 "cannot read: $message"
    finish
}
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------- registers and spares
set registers {}
set spares    {}
set strays    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_[0-9]+)_(.+)$} $name -> group role]} {
        if {[dict exists $listed $group] && [dict exists $roles $role]} {
            dict set spares $group $role $inst
        } else {
            lappend strays $name
        }
        continue
    }
    if {[string match spare_* $name]} {
        lappend strays $name
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc role_inst {group role} {
    global spares
    return [expr {[dict exists $spares $group $role] ? [dict get $spares $group $role] : ""}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_name {net} { return [expr {$net eq "NULL" ? "-" : [$net getName]}] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# =============================================================================
# Count, mix and place
# =============================================================================

set problems {}
set cells 0
dict for {group entry} $listed {
    foreach {role master tie} $mix {
        set inst [role_inst $group $role]
        if {$inst eq ""} {
            lappend problems "${group}_$role missing"
            continue
        }
        incr cells
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "${group}_$role is [[$inst getMaster] getName], not $master"
        }
    }
}
foreach name $strays { lappend problems "$name is in no listed group" }
set expected [expr {[dict size $listed] * [dict size $roles]}]
item group_mix [expr {[llength $problems] == 0 && $cells == $expected && $expected > 0}] \
    "$cells cells in [dict size $listed] groups, $expected expected ([dict size $roles] a group); [join [lrange $problems 0 9] {; }]"

# The list gives the centre of each group's nand2_0
set problems {}
dict for {group entry} $listed {
    lassign $entry region x y
    foreach role [dict keys $roles] {
        set inst [role_inst $group $role]
        if {$inst ne "" && ![$inst isPlaced]} { lappend problems "${group}_$role not placed" }
    }
    set inst [role_inst $group nand2_0]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {abs($cx - $x) > 0.01 || abs($cy - $y) > 0.01} {
        lappend problems [format "%s at %.2f %.2f, listed at %.2f %.2f" $group $cx $cy $x $y]
    }
}
item group_place [expr {[llength $problems] == 0 && [dict size $listed] > 0}] \
    "[dict size $listed] groups against the listed centre of their nand2_0, within 0.01 um; [join [lrange $problems 0 9] {; }]"

# =============================================================================
# Distance from the registers
# =============================================================================

set boxes {}
dict for {group members} $spares {
    set x0 {}
    dict for {role inst} $members {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    lappend boxes [list $group $x0 $y0 $x1 $y1]
}

set distances {}
foreach register $registers {
    lassign $register inst x y
    set best ""
    foreach entry $boxes {
        lassign $entry group x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
    }
    if {$best eq ""} { set best [list Inf -] }
    lappend distances [list [um [lindex $best 0]] [lindex $best 1] [$inst getName] [um $x] [um $y]]
}
set distances [lsort -real -decreasing -index 0 $distances]
set over [llength [lmap entry $distances { expr {[lindex $entry 0] > $reach_um ? 1 : [continue]} }]]
set worst [lindex $distances 0]
item register_distance [expr {[llength $registers] > 0 && [llength $boxes] > 0 && $over == 0}] \
    [format "%d registers, worst %.2f um (%s to %s), bar %.0f um, %d over" [llength $registers] \
        [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] $reach_um $over]

set lines [list "Registers farthest from a group (um, to the group's bounding box)" \
    [format "%8s  %-9s  %8s %8s  %s" distance group x y register]]
foreach entry [lrange $distances 0 9] {
    lassign $entry distance group name x y
    lappend lines [format "%8.2f  %-9s  %8.2f %8.2f  %s" $distance $group $x $y $name]
}
lappend sections [join $lines \n]

# =============================================================================
# Tied inputs and open outputs
# =============================================================================

# A tie net must be driven by its group's tie cell alone
proc tie_problems {group kind} {
    global block tie_pin
    set net [$block findNet ${group}_$kind]
    if {$net eq "NULL"} { return [list "${group}_$kind missing"] }
    set problems {}
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]} }]
    set cell [expr {$kind eq "lo" ? "tielo" : "tiehi"}]
    set want "${group}_$cell/[dict get $tie_pin $cell]"
    if {$drivers ne [list $want]} { lappend problems "${group}_$kind driven by [join $drivers {, }]" }
    foreach bterm [$net getBTerms] { lappend problems "${group}_$kind reaches port [$bterm getName]" }
    return $problems
}

set problems {}
set inputs 0
set nets 0
dict for {group entry} $listed {
    foreach kind {lo hi} {
        lappend problems {*}[tie_problems $group $kind]
        incr nets
    }
    foreach {role master tie} $mix {
        set inst [role_inst $group $role]
        if {$inst eq "" || $tie eq "-"} continue
        if {$tie eq "flop"} {
            set net [[$inst findITerm D] getNet]
            incr inputs
            if {[net_name $net] ne "${group}_lo"} { lappend problems "${group}_$role/D on [net_name $net]" }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            incr inputs
            set net [$iterm getNet]
            if {[net_name $net] ne "${group}_$tie"} { lappend problems "[pin_name $iterm] on [net_name $net]" }
        }
    }
}
item tied_inputs [expr {[llength $problems] == 0 && $inputs > 0}] \
    "$inputs gate inputs and flop D pins on their group's tie net, $nets tie nets; [join [lrange $problems 0 9] {; }]"

# ----------------------------------------------------------------------------- open outputs
# The loads that a spare flop's QN reaches must be scan inputs, repeaters or
# scan outputs, and every net on the way has one driver.
proc qn_problems {iterm} {
    set problems {}
    set nets [list [list [$iterm getNet] [pin_name $iterm]]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net driver
        if {$net eq "NULL"} { lappend problems "$driver open"; continue }
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} { lappend problems "$driver reaches port [$bterm getName]" }
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                if {[pin_name $load] ne $driver} { lappend problems "[net_name $net] has a second driver [pin_name $load]" }
                continue
            }
            if {![$load isInputSignal]} continue
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} continue
            if {[string match BUF* $master] || [string match HB* $master]} {
                set output [$inst findITerm Y]
                lappend nets [list [$output getNet] [pin_name $output]]
                continue
            }
            lappend problems "$driver reaches [pin_name $load]"
        }
    }
    return $problems
}

set problems {}
set outputs 0
dict for {group entry} $listed {
    foreach {role master tie} $mix {
        set inst [role_inst $group $role]
        if {$inst eq ""} continue
        if {$tie eq "flop"} {
            incr outputs
            lappend problems {*}[qn_problems [$inst findITerm QN]]
            continue
        }
        if {$tie eq "-"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$others > 0} { lappend problems "[pin_name $iterm] on [$net getName] with $others other pins" }
        }
    }

    # Tie nets reach only their own group's spare inputs of the same tie
    foreach kind {lo hi} {
        set net [$block findNet ${group}_$kind]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getInst] getName]
            set ok 0
            if {[regexp {^(spare_[0-9]+)_(.+)$} $name -> owner role] && $owner eq $group && [dict exists $roles $role]} {
                set tie [lindex [dict get $roles $role] 1]
                set pin [[$iterm getMTerm] getName]
                set ok [expr {$tie eq $kind || ($tie eq "flop" && $kind eq "lo" && $pin eq "D")}]
            }
            if {!$ok} { lappend problems "${group}_$kind reaches [pin_name $iterm]" }
        }
    }
}
item open_outputs [expr {[llength $problems] == 0 && $outputs > 0}] \
    "$outputs gate outputs unloaded and flop outputs on the chain only; [join [lrange $problems 0 9] {; }]"

# =============================================================================
# dont_touch
# =============================================================================

# The flops stay free of dont_touch, since the tree builder stops on a
# dont_touch sink (ODB-0370)
set problems {}
set held 0
set free 0
dict for {group entry} $listed {
    foreach {role master tie} $mix {
        set inst [role_inst $group $role]
        if {$inst eq ""} continue
        if {$tie eq "flop"} {
            if {[$inst isDoNotTouch]} { lappend problems "${group}_$role is dont_touch" } else { incr free }
        } elseif {[$inst isDoNotTouch]} {
            incr held
        } else {
            lappend problems "${group}_$role is not dont_touch"
        }
    }
    foreach kind {lo hi} {
        set net [$block findNet ${group}_$kind]
        if {$net eq "NULL"} continue
        if {[$net isDoNotTouch]} { incr held } else { lappend problems "net ${group}_$kind is not dont_touch" }
    }
}
item dont_touch [expr {[llength $problems] == 0 && $held > 0}] \
    "$held gates, tie cells and tie nets dont_touch, $free flops free of it as intended; [join [lrange $problems 0 9] {; }]"

# =============================================================================
# Clock and scan tracing
# =============================================================================

# Path of a clock net up to its port: {port gates error}, where gates lists
# the clock gates passed, nearest first, as {instance output_net}. Repeaters
# pass. Anything else ends the path with an error.
set clock_memo {}
proc clock_trace {net} {
    global clock_memo
    set key [$net getName]
    if {[dict exists $clock_memo $key]} { return [dict get $clock_memo $key] }
    dict set clock_memo $key [list "" {} "loop at $key"]
    set result ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] {} ""] }
    }
    if {$result eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} {
            set result [list "" {} "$key has no driver"]
        } else {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lassign [clock_trace [[$inst findITerm CLK] getNet]] port gates error
                set result [list $port [linsert $gates 0 [list [$inst getName] $key]] $error]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                set result [clock_trace [[$inst findITerm A] getNet]]
            } else {
                set result [list "" {} "$key driven by [$inst getName] ($master)"]
            }
        }
    }
    dict set clock_memo $key $result
    return $result
}

# Branch of a clock pin: the output net of its nearest clock gate, or the
# port for the ungated tree
proc branch_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    lassign [clock_trace $net] port gates error
    if {$error ne ""} { return "" }
    return [expr {[llength $gates] ? [lindex $gates 0 1] : $port}]
}

# Port behind a net through non-inverting repeaters
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------- chains
source $::env(SAO_ROOT)/scripts/scan_trace.tcl
set chain_of {}
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend chain_problems "no port scan_in\[$chain\]"; continue }
    set net [scan::inner_net $bterm]
    set position 0
    set last "scan_in\[$chain\]"
    while {1} {
        set next [scan::si_loads $net]
        if {[llength $next] == 0} {
            if {"scan_out\[$chain\]" ni [scan::port_loads $net]} {
                lappend chain_problems "chain $chain ends after $last, not at scan_out\[$chain\]"
            }
            break
        }
        if {[llength $next] > 1} {
            lappend chain_problems "chain $chain forks after $last"
            break
        }
        set flop [lindex $next 0]
        set last [$flop getName]
        if {[dict exists $chain_of $last]} {
            lappend chain_problems "chain $chain meets $last again"
            break
        }
        incr position
        dict set chain_of $last [list $chain $position]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain ends open after $last"
            break
        }
    }
}

# =============================================================================
# Spare flops
# =============================================================================

set flops {}
dict for {group entry} $listed {
    foreach role {flop_free flop_gated} {
        set inst [role_inst $group $role]
        if {$inst ne ""} { lappend flops [list $group $role $inst] }
    }
}

# ----------------------------------------------------------------------------- scan enable
set problems {}
foreach flop $flops {
    lassign $flop group role inst
    set port [source_port [[$inst findITerm SE] getNet]]
    if {$port ne "scan_en"} {
        lappend problems "[$inst getName]/SE on [net_name [[$inst findITerm SE] getNet]], from '$port'"
    }
}
item flop_scan_enable [expr {[llength $problems] == 0 && [llength $flops] > 0}] \
    "[llength $flops] spare flops, SE from scan_en; [join [lrange $problems 0 9] {; }]"

# ----------------------------------------------------------------------------- chain and clock
# Chain 0 holds exactly the fab_clk flops. flop_free hangs on the ungated
# tree of the group's clock, flop_gated below the clock gate of the listed
# branch, or on the ungated tree where none is listed.
set chain_failures $chain_problems
set clock_failures {}
set untreed 0
set rows {}
foreach flop $flops {
    lassign $flop group role inst
    lassign [dict get $listed $group] region x y clock gated
    set name [$inst getName]
    set row [dict create group $group role $role listed_clock $clock listed_branch \
        [expr {$role eq "flop_free" ? "-" : $gated}] chain - position - port - leaf - driver - gates - branch -]

    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
        lappend clock_failures "$name/CLK open"
    } else {
        dict set row leaf [$leaf getName]
        set driver [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]} }]
        lappend driver {*}[lmap bterm [$leaf getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
        dict set row driver [expr {[llength $driver] ? [join $driver ,] : "-"}]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr untreed }
        }
        if {[llength [$leaf getBTerms]]} { incr untreed }
        lassign [clock_trace $leaf] port gates error
        if {$error ne ""} {
            lappend clock_failures "$name: clock not traced ($error)"
        } else {
            dict set row port $port
            dict set row gates [expr {[llength $gates] ? [join [lmap gate $gates { lindex $gate 0 }] ,] : "-"}]
            dict set row branch [branch_of $clock_pin]
            if {$port ne $clock} { lappend clock_failures "$name on $port, listed $clock" }
            set want [dict get $row listed_branch]
            set passed [lmap gate $gates { lindex $gate 1 }]
            if {$want eq "-" && [llength $gates]} {
                lappend clock_failures "$name passes clock gate [join $passed ,], listed ungated"
            } elseif {$want ne "-" && $passed ne [list $want]} {
                lappend clock_failures "$name passes [expr {[llength $passed] ? [join $passed ,] : {no clock gate}}], listed $want"
            }
        }
    }

    if {![dict exists $chain_of $name]} {
        lappend chain_failures "$name is in no chain"
    } else {
        lassign [dict get $chain_of $name] chain position
        dict set row chain $chain
        dict set row position $position
        if {[dict get $row port] ne "-" && (($chain == 0) != ([dict get $row port] eq "fab_clk"))} {
            lappend chain_failures "$name on [dict get $row port] is in chain $chain"
        }
    }
    lappend rows $row
}
set counts {}
foreach row $rows { if {[dict get $row chain] ne "-"} { dict incr counts [dict get $row chain] } }
item flop_chain [expr {[llength $chain_failures] == 0 && [llength $flops] > 0}] \
    "spare flops by chain: [join [lmap {chain count} [lsort -stride 2 -integer -index 0 $counts] { string cat $chain: $count }] { }]; [join [lrange $chain_failures 0 9] {; }]"
item flop_clock [expr {[llength $clock_failures] == 0 && [llength $flops] > 0}] \
    "[llength $flops] clock paths traced against the list, $untreed flops straight on a port or clock gate output; [join [lrange $clock_failures 0 9] {; }]"

# =============================================================================
# Clock arrival at FF
# =============================================================================

# One corner only (the fast libraries), the func constraints with
# propagated clocks. Arrivals are the late rising edge at the clock pin, in
# ps. A SPEF is read ahead of the constraints, so that their port budgets
# see the parasitics; an estimate needs the clocks first.
set arrival_error ""
if {[catch {
    source $::env(LAYER_PARASITICS_FILE)
    set ::env(SDC_MODE) func
    set ::clock_tree_built 1
    if {$spef_file ne ""} {
        read_spef $spef_file
        read_sdc $sdc_file
    } else {
        read_sdc $sdc_file
        estimate_parasitics -placement
    }
} message]} {
    set arrival_error "timing not set up: $message"
}

proc arrival {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[llength $pin] != 1} { return "" }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
}

set reach [expr {$reach_um * $dbu}]
set arrival_failures {}
set judged 0
set index 0
foreach flop $flops {
    lassign $flop group role inst
    set row [lindex $rows $index]
    set name [$inst getName]
    lassign [centre $inst] x y
    set listed_branch [dict get $row listed_branch]
    set own [expr {$listed_branch eq "-" ? [dict get $row listed_clock] : $listed_branch}]
    dict set row arrival -
    dict set row own -
    dict set row bar -
    dict set row others -
    dict set row basis -
    dict set row verdict FAIL

    if {$arrival_error ne ""} {
        lset rows $index $row
        incr index
        continue
    }

    # Registers within reach, by branch
    set near {}
    set missing 0
    foreach register $registers {
        lassign $register other rx ry
        if {hypot($rx - $x, $ry - $y) > $reach} continue
        set pin [$other findITerm CLK]
        set branch [branch_of $pin]
        set value [arrival $pin]
        if {$branch eq "" || $value eq ""} { incr missing; continue }
        dict lappend near $branch $value
    }
    set spans {}
    dict for {branch values} $near {
        dict set spans $branch [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set others [lmap branch [lsort [dict keys $spans]] {
        if {$branch eq $own} continue
        lassign [dict get $spans $branch] count low high
        format "%s:%d:%.1f:%.1f" $branch $count $low $high
    }]
    dict set row others [expr {[llength $others] ? [join $others " "] : "-"}]

    set value [arrival [$inst findITerm CLK]]
    if {$value eq ""} {
        lappend arrival_failures "$name has no clock arrival"
    } else {
        dict set row arrival [format %.1f $value]
    }
    if {$missing} { lappend arrival_failures "$missing registers near $name have no traced clock or arrival" }
    # Without a register of its own branch in reach, the flop is held to the
    # registers on its own leaf net, its nearest siblings in the tree
    set basis reach
    if {$own ne "" && $own ne "-" && ![dict exists $spans $own]} {
        set basis leaf
        set values {}
        set farthest 0
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            set sibling [$iterm getInst]
            if {$sibling eq $inst || [[$iterm getMTerm] getName] ne "CLK" ||
                ![string match SDFH* [[$sibling getMaster] getName]] || [string match spare_* [$sibling getName]] ||
                [branch_of $iterm] ne $own} continue
            set sibling_arrival [arrival $iterm]
            if {$sibling_arrival eq ""} { incr missing; continue }
            lappend values $sibling_arrival
            lassign [centre $sibling] sx sy
            set farthest [expr {max($farthest, hypot($sx - $x, $sy - $y))}]
        }
        if {[llength $values]} {
            dict set spans $own [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            set basis [format "leaf, up to %.1f um" [um $farthest]]
        }
    }
    dict set row basis $basis

    if {$own eq "-" || $own eq ""} {
        lappend arrival_failures "$name has no traced branch"
    } elseif {![dict exists $spans $own]} {
        lappend arrival_failures "$name: no register of its branch $own within $reach_um um or on its leaf"
        dict set row own "$own:0"
    } else {
        lassign [dict get $spans $own] count low high
        dict set row own [format "%s:%d:%.1f:%.1f" $own $count $low $high]
        set floor   [expr {$low - $margin_ps}]
        set ceiling [expr {$high + $margin_ps}]
        dict set row bar [format "%.1f..%.1f" $floor $ceiling]
        if {$value ne "" && !$missing} {
            incr judged
            if {$value >= $floor && $value <= $ceiling} {
                dict set row verdict PASS
            } else {
                lappend arrival_failures [format "%s at %.1f ps, its branch %s %.1f to %.1f ps (%s)" $name $value $own $low $high $basis]
            }
        }
    }
    lset rows $index $row
    incr index
}
if {$arrival_error ne ""} { lappend arrival_failures $arrival_error }
set within [llength [lmap row $rows { expr {[dict get $row verdict] eq "PASS" ? 1 : [continue]} }]]
set by_leaf [llength [lmap row $rows { expr {[string match leaf* [dict get $row basis]] ? 1 : [continue]} }]]
item flop_arrival [expr {[llength $arrival_failures] == 0 && $judged == [llength $flops] && $judged > 0}] \
    [format "%d of %d spare flops within their listed branch's span widened by %.1f ps at FF, %d held to their leaf for want of a register of that branch within %.0f um; %s" \
        $within [llength $flops] $margin_ps $by_leaf $reach_um [join [lrange $arrival_failures 0 9] {; }]]

# ----------------------------------------------------------------------------- flop table
set columns {group role chain position port leaf driver gates branch listed_branch arrival own basis bar verdict others}
set table [open $table_file w]
puts $table "# spare flops of $odb_file, arrival in ps at FF (late rise); own (the listed branch) and others give branch:registers:min:max within $reach_um um"
puts $table [join $columns \t]
foreach row $rows { puts $table [join [lmap column $columns { dict get $row $column }] \t] }
close $table

set lines [list "Spare flops, clock arrival at FF in ps (full table in [file tail $table_file])" \
    [format "%-9s %-10s %5s %4s %-7s %8s %-17s %s" group role chain pos port arrival bar verdict]]
foreach row $rows {
    lappend lines [format "%-9s %-10s %5s %4s %-7s %8s %-17s %s" [dict get $row group] [dict get $row role] \
        [dict get $row chain] [dict get $row position] [dict get $row port] [dict get $row arrival] \
        [dict get $row bar] [dict get $row verdict]]
}
lappend sections [join $lines \n]

finish
