# =============================================================================
# eco1_route.tcl  ECO 1 detailed route in a scratch session
# =============================================================================

# The router keeps every finished worker, with its copy of the nets and
# shapes around its region, until its batch of up to 1,024 workers (about a
# quarter of the die) is done. Held as FIXED, every routed net is copied
# into the workers too, and run 14's held route peaked at 44.8 GB. Held
# wires made special are fixed shapes, which the workers do not copy as
# nets. Only the routed nets' wiring leaves this session, and
# eco1_route_splice.tcl writes it into the edited database, so no held
# wire is ever rewritten.

set start [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl
set scratch $::env(RESULTS_DIR)/eco1_route
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $scratch/edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SAO_ROOT)/flow/clock_wires.tcl
set report [open $::env(REPORTS_DIR)/5_eco1_route.txt a]

# ----------------------------------------------------------------------------- nets and guides
set file [open $scratch/nets.txt]
set route {}
foreach name [split [string trim [read $file]] \n] {
    dict set route $name [$block findNet $name]
}
close $file

set file [open $scratch/guides.txt]
while {[gets $file line] >= 0} {
    lassign $line name layer via_layer x0 y0 x1 y1 congested
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create [dict get $route $name] [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}
close $file

# ----------------------------------------------------------------------------- held wires
# Wires on a non-default rule stay ordinary wires held as FIXED, so that the
# router keeps the rule's spacing to them. Every other held wire becomes a
# special wire with exactly its shapes.
proc sao::special_box {swire layer x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]

    # The router reads a special box as a centre line and a width across
    # it, which must be even: a patch of 18 by 9 is read as a vertical line
    # 18 wide. A shape type other than NONE keeps the router from
    # extending the line by half a width at each end.
    set horizontal [expr {$dx > $dy || ($dx == $dy && [$layer getDirection] eq "HORIZONTAL")}]
    if {($horizontal && $dy % 2) || (!$horizontal && $dx % 2)} {
        set horizontal [expr {!$horizontal}]
    }
    if {($horizontal && $dy % 2) || (!$horizontal && $dx % 2)} {
        error "eco1_route: box of $dx by $dy on [$layer getName] at $x0 $y0 has no even width"
    }
    set direction [expr {$horizontal ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
}

proc sao::make_special {net} {
    set wire [$net getWire]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes 0

    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                odb::dbSBox_create $swire $via {*}[$box getViaXY] COREWIRE
            } else {
                sao::special_box $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            incr boxes
        }
    }

    # The path iterator leaves out patches, which are offsets from the
    # point before them on the layer of the path
    set layer NULL
    set point {}
    foreach entry [sao::wire_ops $wire] {
        switch -- [lindex $entry 0] {
            path      { set layer [lindex $entry 1] }
            junction  -
            short     -
            vwire     { set layer [lindex $entry 2] }
            point     -
            point_ext { set point [lrange $entry 1 2] }
            via       -
            tech_via  {
                set via [lindex $entry 1]
                set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
            }
            rect {
                lassign $point x y
                lassign [lrange $entry 1 4] dx0 dy0 dx1 dy1
                sao::special_box $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]
                incr boxes
            }
        }
    }
    odb::dbWire_destroy $wire
    return $boxes
}

set fixed {}
set special 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $route [$net getName]]} {
        error "eco1_route: net [$net getName] to route has a wire in the DEF"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend fixed $net
        continue
    }
    incr boxes [sao::make_special $net]
    incr special
}
set held [sao::hold_wires $fixed]
puts $report "held: $special wires as special wires ($boxes boxes), [dict size $held] wires on a\
    non-default rule as FIXED"
puts $report [format "route: held wires ready after %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
flush $report

# ----------------------------------------------------------------------------- route
# Block vias that exist now are in the edited database too, so only those
# that the router makes are written out with the wiring
set known_vias {}
foreach via [$block getVias] { dict set known_vias [$via getName] 1 }

set drc_report $::env(REPORTS_DIR)/5_eco1_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[env_var_exists_and_non_empty ECO1_ROUTE_ITERATIONS]} {
    lappend route_args -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS)
}
set route_start [clock seconds]
detailed_route {*}$route_args
puts $report [format "route: detailed route %.1f minutes" [expr {([clock seconds] - $route_start) / 60.0}]]

# ----------------------------------------------------------------------------- results
set changed [sao::release_wires $held]
set file [open $drc_report]
set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
set open {}
dict for {name net} $route {
    if {[$net getWire] eq "NULL"} { lappend open $name }
}
puts $report "router markers $markers"
puts $report "held FIXED wires changed by the route: [llength $changed] of [dict size $held]"
foreach name [lrange $changed 0 19] { puts $report "  changed: $name" }
puts $report "routed nets without a wire: [llength $open]"
foreach name [lrange $open 0 19] { puts $report "  open: $name" }

# ----------------------------------------------------------------------------- wiring out
# Objects are written by name, since the edited database numbers them
# otherwise. A block via that the router made is written with its
# parameters, so that the splice can make it again.
proc sao::named_ops {wire} {
    set ops {}
    foreach entry [sao::wire_ops $wire] {
        set object [lindex $entry end]
        switch -- [lindex $entry 0] {
            path      { set entry [list path [$object getName]] }
            junction  -
            short     -
            vwire     { set entry [list [lindex $entry 0] [lindex $entry 1] [$object getName]] }
            via       -
            tech_via  { set entry [list [lindex $entry 0] [$object getName]] }
            iterm     { set entry [list iterm [[$object getInst] getName] [[$object getMTerm] getName]] }
            bterm     { set entry [list bterm [$object getName]] }
            rule      {
                set entry [list rule [[$object getNonDefaultRule] getName] [[$object getLayer] getName]]
            }
        }
        lappend ops $entry
    }
    return $ops
}

set complete [expr {$markers == 0 && [llength $changed] == 0 && [llength $open] == 0}]
if {$complete} {
    set file [open $scratch/wires.txt w]
    set new_vias {}
    dict for {name net} $route {
        set ops [sao::named_ops [$net getWire]]
        foreach entry $ops {
            if {[lindex $entry 0] eq "via" && ![dict exists $known_vias [lindex $entry 1]]} {
                dict set new_vias [lindex $entry 1] 1
            }
        }
        puts $file [list wire $name $ops]
    }
    foreach name [dict keys $new_vias] {
        set via [$block findVia $name]
        if {![$via hasParams]} {
            close $file
            error "eco1_route: the router made block via $name without parameters"
        }
        set params [$via getViaParams]
        set values {}
        foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
                       XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
                       XTopOffset YTopOffset XBottomOffset YBottomOffset} {
            lappend values $field [$params get$field]
        }
        foreach field {TopLayer CutLayer BottomLayer} {
            lappend values $field [[$params get$field] getName]
        }
        set rule [$via getViaGenerateRule]
        puts $file [list via $name [expr {$rule eq "NULL" ? "" : [$rule getName]}] $values]
    }
    close $file
    puts $report "wiring of [dict size $route] nets written out ([dict size $new_vias] new block vias)"
}

set file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file
puts $report [format "route minutes %.1f, peak %.1f GB" [expr {([clock seconds] - $start) / 60.0}] \
    [expr {$peak / 1048576.0}]]
if {!$complete} {
    puts $report FAIL
    close $report
    error "eco1_route: the route is not complete, see 5_eco1_route.txt"
}
close $report
