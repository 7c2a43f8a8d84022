# =============================================================================
# clock_wires.tcl  Wires held unchanged through an ECO route
# =============================================================================

# The detailed router never rips up a net whose wire is of type FIXED, and
# routes the rest incrementally around it. The wire type lives in each
# path of the encoded wire, so the wire is decoded and written again with
# the new type, every shape and connection as it was.

namespace eval sao {}

proc sao::wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $::odb::dbWireDecoder_PATH {
                set entry [list path [$decoder getLayer]]
            } $::odb::dbWireDecoder_JUNCTION {
                set entry [list junction [$decoder getJunctionValue] [$decoder getLayer]]
            } $::odb::dbWireDecoder_SHORT {
                set entry [list short [$decoder getJunctionValue] [$decoder getLayer]]
            } $::odb::dbWireDecoder_VWIRE {
                set entry [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
            } $::odb::dbWireDecoder_POINT {
                set entry [concat point [$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                set entry [concat point_ext [$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                set entry [list via [$decoder getVia]]
            } $::odb::dbWireDecoder_TECH_VIA {
                set entry [list tech_via [$decoder getTechVia]]
            } $::odb::dbWireDecoder_RECT {
                # getRect has no Tcl binding: the four offsets are the
                # operation's own datum and the three operands after it
                set index [$decoder getJunctionId]
                set entry [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            } $::odb::dbWireDecoder_ITERM {
                set entry [list iterm [$decoder getITerm]]
            } $::odb::dbWireDecoder_BTERM {
                set entry [list bterm [$decoder getBTerm]]
            } $::odb::dbWireDecoder_RULE {
                set entry [list rule [$decoder getRule]]
            } default {
                error "clock_wires: wire opcode $op is not handled"
            }
        lappend ops $entry
    }
    return $ops
}

# A path's rule follows it as an operation of its own
proc sao::encode_wire {wire ops type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set entry [lindex $ops $i]
        set rule ""
        if {[lindex $entry 0] in {path junction short vwire}} {
            set next [lindex $ops [expr {$i + 1}]]
            if {[lindex $next 0] eq "rule"} {
                set rule [lindex $next 1]
                incr i
            }
        }
        switch -- [lindex $entry 0] {
            path {
                if {$rule eq ""} {
                    $encoder newPath [lindex $entry 1] $type
                } else {
                    $encoder newPath [lindex $entry 1] $type $rule
                }
            }
            junction {
                if {$rule eq ""} {
                    $encoder newPath [lindex $entry 1] $type
                } else {
                    $encoder newPath [lindex $entry 1] $type $rule
                }
            }
            short {
                if {$rule eq ""} {
                    $encoder newPathShort [lindex $entry 1] [lindex $entry 2] $type
                } else {
                    $encoder newPathShort [lindex $entry 1] [lindex $entry 2] $type $rule
                }
            }
            vwire {
                if {$rule eq ""} {
                    $encoder newPathVirtualWire [lindex $entry 1] [lindex $entry 2] $type
                } else {
                    $encoder newPathVirtualWire [lindex $entry 1] [lindex $entry 2] $type $rule
                }
            }
            point     { $encoder addPoint [lindex $entry 1] [lindex $entry 2] }
            point_ext { $encoder addPoint [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] }
            via       { $encoder addVia [lindex $entry 1] }
            tech_via  { $encoder addTechVia [lindex $entry 1] }
            rect      { $encoder addRect {*}[lrange $entry 1 4] }
            iterm     { $encoder addITerm [lindex $entry 1] }
            bterm     { $encoder addBTerm [lindex $entry 1] }
            rule      { error "clock_wires: a rule without its path" }
        }
    }
    $encoder end
}

# The encoded wire as numbers, for comparison
proc sao::wire_code {wire} {
    set code {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    return $code
}

# Writes the given nets' wires as FIXED and returns what they were
proc sao::hold_wires {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set held [$net getName] [list $net [sao::wire_code $wire]]
        sao::encode_wire $wire [sao::wire_ops $wire] FIXED
    }
    return $held
}

# Writes the held wires as ROUTED again and returns the nets whose wire is
# not exactly what it was
proc sao::release_wires {held} {
    set changed {}
    dict for {name entry} $held {
        lassign $entry net code
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend changed $name
            continue
        }
        sao::encode_wire $wire [sao::wire_ops $wire] ROUTED
        if {[sao::wire_code $wire] ne $code} { lappend changed $name }
    }
    return $changed
}
