# =============================================================================
# eco1_route_export.tcl  ECO 1 edit written out for the scratch route
# =============================================================================

set start [clock seconds]
read_db [file join $::env(RESULTS_DIR) $::env(ECO1_EDIT_DB)]
set block [ord::get_db_block]
set scratch $::env(RESULTS_DIR)/eco1_route
file delete -force $scratch
file mkdir $scratch
set report [open $::env(REPORTS_DIR)/5_eco1_route.txt w]

# ----------------------------------------------------------------------------- nets to route
set file [open [file join $::env(RESULTS_DIR) $::env(ECO1_NETS)]]
set listed [lsort -unique [split [string trim [read $file]] \n]]
close $file
set route {}
set single 0
foreach name $listed {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1_route: touched net $name is not in the edited database"
    }
    if {[$net isSpecial]} {
        error "eco1_route: touched net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco1_route: touched net $name still has its wire"
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        incr single
        continue
    }
    dict set route $name listed
}

# A net that loses its wire without being listed (an incremental global
# route removes the wires of every net that it marks dirty) must be routed
# as well, or the block is left open. Such nets are reported by name.
set unlisted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set name [$net getName]
    if {[dict exists $route $name]} continue
    dict set route $name unlisted
    lappend unlisted $name
}

# ----------------------------------------------------------------------------- guides
# DEF carries no route guides, so the guides of the nets to route are
# written out and created again in the scratch session
set file [open $scratch/guides.txt w]
set guides 0
dict for {name kind} $route {
    set net [$block findNet $name]
    set count 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $file [list $name [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        incr count
    }
    if {$count == 0} {
        close $file
        error "eco1_route: net $name has no route guide"
    }
    incr guides $count
}
close $file

set file [open $scratch/nets.txt w]
puts $file [join [dict keys $route] \n]
close $file

# ----------------------------------------------------------------------------- DEF
write_def $scratch/edit.def

puts $report "edited database $::env(ECO1_EDIT_DB), touched-net list $::env(ECO1_NETS)"
puts $report "nets to route [dict size $route] ([llength [dict keys [dict filter $route value listed]]] listed,\
    [llength $unlisted] without a wire and not listed), $guides guides"
puts $report "listed nets with fewer than two pins, left unrouted: $single"
foreach name $unlisted { puts $report "  not listed: $name" }
set file [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file
puts $report [format "export minutes %.1f, peak %.1f GB" [expr {([clock seconds] - $start) / 60.0}] \
    [expr {$peak / 1048576.0}]]
close $report
