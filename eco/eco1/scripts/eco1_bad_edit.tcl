# =============================================================================
# eco1_bad_edit.tcl  Breaks one ECO 1 target in a copy of the edit
# =============================================================================

# BAD_CASE names the fault, BAD_ODB the copy to write, ECO1_CHECK_DB the
# edited database to start from.

read_db $::env(ECO1_CHECK_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc new_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1_bad_edit: $name is not in the edit" }
    return $inst
}

switch $::env(BAD_CASE) {
    released_moved {
        set inst [$block findInst {u_merge.left_ok$_DFFE_PP_}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
    }
    flop_renamed {
        [new_flop {u_stats.hand_cut\[0\]$_DFF_P_}] rename u_stats.hand_cut_0
    }
    chain_broken {
        [[new_flop {u_input.queue_cut\[0\]$_DFFE_PP_}] findITerm SI] disconnect
    }
    clock_tapped {
        set pin [[new_flop {u_window.win_cut\[0\]$_DFFE_PP_}] findITerm CLK]
        $pin disconnect
        $pin connect [$block findNet clknet_6_16__leaf_clk_regs]
    }
    dead_gate {
        [[$block findInst {u_merge.left_ok$_DFFE_PP_}] findITerm D] disconnect
    }
    wire_lost {
        set file [open [file join $::env(RESULTS_DIR) 5_eco1_nets.txt]]
        set listed [split [read $file] \n]
        close $file
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $listed} continue
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
    held_over {
        # A new gate moved onto a held M2 wire of an unlisted net
        set file [open [file join $::env(RESULTS_DIR) 5_eco1_nets.txt]]
        set listed [split [read $file] \n]
        close $file
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match eco1_* [$inst getName]] && ![string match eco1_fill* [$inst getName]]
                && [[$inst getMaster] getType] eq "CORE"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} { error "eco1_bad_edit: no new gate in the edit" }
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set spot ""
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            if {[$net getName] in $listed} continue
            $iterator begin [$net getWire]
            while {$spot eq "" && [$iterator getNextPath $path]} {
                while {[$iterator getNextShape $shape]} {
                    set box [$shape cget -shape]
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                        set spot [list [expr {[$box xMin] / $site * $site}] [expr {[$box yMin] / $row_height * $row_height}]]
                        break
                    }
                }
            }
            if {$spot ne ""} break
        }
        if {$spot eq ""} { error "eco1_bad_edit: no held M2 wire found" }
        $gate setLocation {*}$spot
    }
    default {
        error "eco1_bad_edit: unknown case $::env(BAD_CASE)"
    }
}
write_db $::env(BAD_ODB)
