# =============================================================================
# bus_table.tcl  Connectivity, wiring and segment slack for bus_table.py
# =============================================================================

set step   $::env(BUS_STEP)
set folder $::env(BUS_WORK)

read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc centre {box} {
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# =============================================================================
# Connectivity and wiring
# =============================================================================

# Wire length by layer, from the points of the routed wire. A via moves the
# path to another layer, and the decoder reports the layer that follows.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "-" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set previous {}
    while {1} {
        set operation [$decoder next]
        if {$operation == $odb::dbWireDecoder_END_DECODE} break
        if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
            continue
        }
        if {$operation in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            dict incr lengths via 1
            set layer [$decoder getLayer]
            if {[llength $previous] == 3 && $layer ne "NULL"} {
                set previous [list [lindex $previous 0] [lindex $previous 1] [$layer getName]]
            }
            continue
        }
        if {$operation in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            set layer [$decoder getLayer]
            if {$layer eq "NULL"} { error "bus_table: a wire point of [$net getName] has no layer" }
            set layer [$layer getName]
            if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                if {![dict exists $lengths $layer]} { dict set lengths $layer 0 }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
            }
            set previous [list [lindex $point 0] [lindex $point 1] $layer]
        }
    }
    set fields {}
    dict for {layer length} $lengths {
        if {$layer eq "via"} {
            lappend fields "via:$length"
        } else {
            lappend fields "$layer:[microns $length]"
        }
    }
    if {![llength $fields]} { return "-" }
    return [join $fields ,]
}

if {$step eq "dump"} {
    set out [open $folder/instances.tsv w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        puts $out [join [list [$inst getName] [$master getName] [$master getType] \
                             {*}[centre [$inst getBBox]] [$inst getPlacementStatus]] "\t"]
    }
    close $out

    set out [open $folder/nets.tsv w]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set location ""
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                set location [join [centre [$iterm getBBox]] |]
            }
            lappend pins "I|[$inst getName]|[[$iterm getMTerm] getName]|[$iterm getIoType]|$location"
        }
        foreach bterm [$net getBTerms] {
            set location [join [centre [$bterm getBBox]] |]
            lappend pins "P|[$bterm getName]|-|[$bterm getIoType]|$location"
        }
        puts $out [join [list [$net getName] $type [wire_layers $net] [join $pins " "]] "\t"]
    }
    close $out
    puts "bus_table: dump of [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
    exit 0
}

# =============================================================================
# Segment slack
# =============================================================================

# Functional mode at the slow corner, with macros by their typical view
foreach lib $::env(BUS_LIBS) {
    read_liberty $lib
}

if {$::env(BUS_ROUTED)} {
    set ::clock_tree_built 1
    if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
        read_spef $::env(BUS_SPEF)
    } else {
        extract_parasitics -ext_model_file $::env(BUS_RCX_RULES)
    }
}

set ::env(SDC_MODE) func
read_sdc $::env(BUS_SDC)

if {!$::env(BUS_ROUTED)} {
    source $::env(BUS_LAYER_RC)
    estimate_parasitics -placement
}

proc endpoint_objects {names kind} {
    set found {}
    foreach name $names {
        if {[string match "P|*" $name]} {
            set object [get_ports -quiet [string range $name 2 end]]
        } elseif {$kind eq "from"} {
            set object [sta::find_instance $name]
        } else {
            set object [sta::find_pin $name]
        }
        if {$object eq "NULL" || $object eq ""} {
            error "bus_table: $name not found in the timing network"
        }
        lappend found $object
    }
    return $found
}

set in  [open $folder/segments.tsv r]
set out [open $folder/slack.tsv w]
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] id sources sinks
    set paths [find_timing_paths -from [endpoint_objects $sources from] -to [endpoint_objects $sinks to] \
                   -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $out "$id\tunconstrained"
    } else {
        puts $out "$id\t[format %.1f [get_property [lindex $paths 0] slack]]"
    }
}
close $in
close $out
puts "bus_table: slack of every segment written"
exit 0
