# =============================================================================
# macro_row.tcl  SRAM row plan shared by the floorplan scripts
# =============================================================================

namespace eval sao {}

# ----------------------------------------------------------------------------- grid
proc sao::dbu {} {
    return [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc sao::site_width {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return [list [expr {[$site getWidth] / [sao::dbu]}] [expr {[$site getHeight] / [sao::dbu]}]]
        }
    }
    error "sao: site $::env(PLACE_SITE) not found"
}

proc sao::snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc sao::snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------------------- macros by name
# Returns a dict: name -> {kind first second} where kind is ctu (bank,
# slice), line (group, slice) or up (slice, 0).
proc sao::find_macros {block} {
    set found {}
    set escaped {\\?\[(\d+)\\?\]}
    set patterns [list \
        ctu  fakeram_256x128 "^u_ctu_buffer\\.g_bank${escaped}\\.g_slice${escaped}\\.u_sram\\.u_macro\$" \
        line fakeram_256x128 "^u_line_buffer\\.g_group${escaped}\\.g_slice${escaped}\\.u_sram\\.u_macro\$" \
        up   fakeram7_128x64 "^u_up_params\\.g_slice${escaped}\\.u_sram\\.u_macro\$"]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set kind ""
        foreach {candidate master_name pattern} $patterns {
            if {[$master getName] ne $master_name} continue
            if {[regexp $pattern $name -> first second]} {
                set kind $candidate
                break
            }
        }
        if {$kind eq ""} {
            error "sao: macro $name ([$master getName]) matches no planned position"
        }
        if {$kind eq "up"} { set second 0 }
        dict set found $name [list $kind $first $second]
    }
    return $found
}

# ----------------------------------------------------------------------------- row order
# West to east: CTU bank A slices 0-1, bank B slices 0-1, bank A slices 2-3,
# bank B slices 2-3, then the line buffer (luma, then chroma) in pairs.
proc sao::row_pairs {macros} {
    set ctu  {}
    set line {}
    dict for {name where} $macros {
        lassign $where kind first second
        if {$kind eq "ctu"}  { lappend ctu  [list $first $second $name] }
        if {$kind eq "line"} { lappend line [list $first $second $name] }
    }
    if {[llength $ctu] != 8 || [llength $line] != 6} {
        error "sao: expected 8 CTU and 6 line-buffer macros, found [llength $ctu] and [llength $line]"
    }
    set pairs {}
    foreach slices {{0 1} {2 3}} {
        foreach bank {0 1} {
            set pair {}
            foreach slice $slices {
                set hit [lsearch -inline -all -index 0 [lsearch -inline -all -index 1 $ctu $slice] $bank]
                if {[llength $hit] != 1} { error "sao: CTU bank $bank slice $slice not found exactly once" }
                lappend pair [lindex $hit 0 2]
            }
            lappend pairs $pair
        }
    }
    set line [lsort -integer -index 1 $line]
    set line [lsort -integer -index 0 $line]
    foreach {west east} $line {
        lappend pairs [list [lindex $west 2] [lindex $east 2]]
    }
    return $pairs
}

proc sao::up_macros {macros} {
    set up {}
    dict for {name where} $macros {
        if {[lindex $where 0] eq "up"} { lappend up [list [lindex $where 1] $name] }
    }
    if {[llength $up] != 2} { error "sao: expected 2 up-parameter macros, found [llength $up]" }
    return [lmap entry [lsort -integer -index 0 $up] { lindex $entry 1 }]
}

# ----------------------------------------------------------------------------- row geometry
# Pairs are mirrored so that the pins (M4, west edge of the master) of both
# macros face one channel. Neighbouring pairs meet back to back, separated
# only by what the site grid needs. All sizes in microns.
proc sao::row_geometry {db} {
    lassign [sao::site_width] site row_height
    set large [$db findMaster fakeram_256x128]
    set small [$db findMaster fakeram7_128x64]
    set width        [expr {[$large getWidth] / [sao::dbu]}]
    set height       [expr {[$large getHeight] / [sao::dbu]}]
    set small_width  [expr {[$small getWidth] / [sao::dbu]}]
    set small_height [expr {[$small getHeight] / [sao::dbu]}]
    set channel_step [sao::snap_up [expr {$width + $::env(SAO_MACRO_CHANNEL)}] $site]
    set back_step    [sao::snap_up $width $site]
    set pair_pitch   [expr {$channel_step + $back_step}]
    set row_length   [expr {6 * $pair_pitch + $channel_step + $width}]
    return [dict create site $site row_height $row_height width $width height $height \
        small_width $small_width small_height $small_height \
        channel [expr {$channel_step - $width}] channel_step $channel_step \
        pair_pitch $pair_pitch row_length $row_length \
        min_core_width [expr {$row_length + $::env(SAO_MACRO_CHANNEL) + $small_width + $site}]]
}
