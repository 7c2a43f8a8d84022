# =============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# =============================================================================

# Chain 0 holds the fab_clk flops, chains 1 to 7 the clk flops, split into
# west-to-east stripes of equal length. A chain runs north along the west
# half of its stripe and back south along the east half, since both of its
# ports are on the south edge. The first stage of a synchronizer is always
# followed by its second stage, so no chain ends on it and its output feeds
# no other flop.

source $::env(SAO_ROOT)/scripts/scan_trace.tcl

set block [ord::get_db_block]

# The input pin of the cell chain that drives a port, reached back through
# port buffers; its driver is the tie cell that the RTL left there.
proc scan::output_sink {bterm} {
    set net  [$bterm getNet]
    set sink $bterm
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_stitch: [$bterm getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} { return [list $sink $net $inst] }
        if {![string match BUF* $master]} {
            error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master), not a tie"
        }
        set sink [$inst findITerm A]
        set net  [$sink getNet]
    }
}

# =============================================================================
# Flops by clock
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan::clock_port [$inst findITerm CLK]]
    if {$port ni {clk fab_clk}} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------- synchronizer pairs
# A unit is one flop, or a synchronizer's first stage with its second stage
proc scan::units {insts block} {
    set names {}
    foreach inst $insts { dict set names [$inst getName] $inst }
    set second {}
    dict for {name inst} $names {
        if {[regexp {^(.*_sync)\.stage(.*)$} $name -> prefix suffix]} {
            set partner "$prefix.q$suffix"
            if {![dict exists $names $partner]} {
                error "scan_stitch: synchronizer stage $name has no second stage $partner"
            }
            dict set second $partner $name
        }
    }
    set units {}
    dict for {name inst} $names {
        if {[dict exists $second $name]} continue
        if {[regexp {^(.*_sync)\.stage(.*)$} $name -> prefix suffix]} {
            lappend units [list $inst [dict get $names "$prefix.q$suffix"]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc scan::location {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders entries {x y item} north along the west half and south along the
# east half of their area, in bands of 10 um that alternate direction.
proc scan::path {keyed} {
    set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set band [expr {10 * $dbu}]
    set keyed [lsort -integer -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set west  [lrange $keyed 0 [expr {$half - 1}]]
    set east  [lrange $keyed $half end]
    set path  {}
    foreach {part direction} [list $west increasing $east decreasing] {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "decreasing"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set entries [lsort -integer -index 0 [dict get $bands $key]]
            if {$flip} { set entries [lreverse $entries] }
            foreach entry $entries { lappend path [lindex $entry 2] }
            set flip [expr {!$flip}]
        }
    }
    return $path
}

# The flops of one clock-gate branch are chained together, and the branches
# follow each other by the same path over their centroids. A shift step
# between two branches sees their whole clock skew as hold, so the chain
# crosses branches once per branch rather than at every neighbour.
proc scan::order {units} {
    set groups {}
    foreach unit $units {
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $unit
    }
    set centroids {}
    dict for {name members} $groups {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [scan::location $unit] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]
    }
    set path {}
    foreach name [scan::path $centroids] {
        set keyed [lmap unit [dict get $groups $name] { concat [scan::location $unit] [list $unit] }]
        lappend path {*}[scan::path $keyed]
    }
    return $path
}

# =============================================================================
# Chains
# =============================================================================

set chains [list [scan::order [scan::units [dict get $flops fab_clk] $block]]]

set core_units [scan::units [dict get $flops clk] $block]
set core_units [lmap entry [lsort -integer -index 0 [lmap unit $core_units { concat [scan::location $unit] [list $unit] }]] { lindex $entry 2 }]
set total 0
foreach unit $core_units { incr total [llength $unit] }
set stripe {}
set count  0
set index  1
foreach unit $core_units {
    lappend stripe $unit
    incr count [llength $unit]
    if {$index < 7 && $count >= round($total * $index / 7.0)} {
        lappend chains [scan::order $stripe]
        set stripe {}
        incr index
    }
}
lappend chains [scan::order $stripe]

# ----------------------------------------------------------------------------- stitching
set tie_nets {}
set chain 0
foreach units $chains {
    set flat [concat {*}$units]
    set previous [scan::inner_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $flat {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} { dict set tie_nets [$old getName] $old }
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    lassign [scan::output_sink [$block findBTerm "scan_out\[$chain\]"]] sink tie_net tie
    $sink disconnect
    $sink connect $previous
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan_stitch: chain $chain has [llength $flat] flops"
    incr chain
}

# ----------------------------------------------------------------------------- ties left over
dict for {name net} $tie_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { error "scan_stitch: $name still ties [[$iterm getInst] getName]" }
    }
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
