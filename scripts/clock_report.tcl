# =============================================================================
# clock_report.tcl  Clock arrival by gate branch at the slow corner
# =============================================================================

# Run in openroad through the flow's environment. CHECK_ODB names the
# database, SDC_MODE the mode. With CHECK_SPEF the parasitics are read from
# that file, else estimated from placement. The report lists, for the free
# register tree of clk, for every clock gate and for each SRAM clock pin,
# the number of sinks and their mean, least and greatest arrival.

source $::env(SCRIPTS_DIR)/util.tcl

set report_file $::env(REPORTS_DIR)/clock_report_$::env(SDC_MODE).txt
file delete -force $report_file

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(SAO_SDC_FILE)
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Sinks below a net, through clock buffers and inverters
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks_of [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc arrival_summary {iterms} {
    set values {}
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} { lappend values $arrival }
    }
    if {[llength $values] != [llength $iterms]} {
        error "clock_report: [expr {[llength $iterms] - [llength $values]}] sinks have no arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6d %8.1f %8.1f %8.1f" [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set report [open $report_file w]
puts $report "database $::env(CHECK_ODB), mode $::env(SDC_MODE), corner slow, arrivals in ps"
puts $report [format "%-52s %6s %8s %8s %8s" branch sinks mean least greatest]

foreach port {clk fab_clk} {
    set free  {}
    set gates {}
    set srams {}
    foreach iterm [sinks_of [[$block findBTerm $port] getNet]] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend gates [$iterm getInst]
        } elseif {[$master isBlock]} {
            lappend srams $iterm
        } else {
            lappend free $iterm
        }
    }
    puts $report [format "%-52s %s" "$port free tree" [arrival_summary $free]]
    if {[llength $srams] > 0} {
        puts $report [format "%-52s %s" "$port SRAM clock pins" [arrival_summary $srams]]
    }
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set sinks [sinks_of [[$gate findITerm GCLK] getNet]]
        puts $report [format "%-52s %s" [$gate getName] [arrival_summary $sinks]]
    }
}
close $report
puts "clock_report: $report_file"
