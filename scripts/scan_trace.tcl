# =============================================================================
# scan_trace.tcl  Clock and port tracing for the scan scripts
# =============================================================================

namespace eval scan {}

# ----------------------------------------------------------------------------- clock of a flop
proc scan::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------- ends of a port
# The net that a port reaches through its port buffers
proc scan::inner_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm Y] getNet]
    }
}

# ----------------------------------------------------------------------------- next flop
# The scan flops whose SI the net reaches, through repeaters
proc scan::si_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The ports that the net reaches, through repeaters
proc scan::port_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
