# ============================================================================
# pins.tcl : port placement on routing tracks along a die edge
# ============================================================================

# Port names of the patterns, buses in bit order.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
            lappend names $port
        }
    }
    return $names
}

# Track positions of a layer across an edge, in microns, between start and
# end, clear of the given keep-out spans {from to}.
proc edge_tracks {layer edge start end keepouts} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions [expr {$edge in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]

    set tracks {}
    foreach position $positions {
        set position [expr {$position / double($dbu)}]
        if {$position < $start || $position > $end} {
            continue
        }
        set clear 1
        foreach span $keepouts {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $position
        }
    }
    return $tracks
}

# Places the ports in order, spread evenly over the free tracks of the span.
proc place_port_row {ports layer edge start end {keepouts {}} {length 0.5}} {
    if {![llength $ports]} {
        return
    }
    set tracks [edge_tracks $layer $edge $start $end $keepouts]
    set count  [llength $ports]
    set free   [llength $tracks]
    if {$free < $count} {
        utl::error FLW 921 "$count ports on $free tracks of $layer between $start and $end"
    }

    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]

    set index 0
    foreach port $ports {
        set slot [expr {$count == 1 ? $free / 2 : round($index * ($free - 1) / double($count - 1))}]
        set along [lindex $tracks $slot]
        switch $edge {
            bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        set size [expr {$edge in {bottom top} ? [list $width $length] : [list $length $width]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Keep-out spans of a strap pattern along an edge, so that no pin sits
# under a supply strap of the same layer.
proc strap_keepouts {offset pitch width start end {margin 0.1}} {
    set spans {}
    for {set x [expr {$start + $offset}]} {$x <= $end} {set x [expr {$x + $pitch}]} {
        lappend spans [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    }
    return $spans
}

# Outline of the hardened lane, from its abstract.
proc lane_width {} {
    set master [[ord::get_db] findMaster vpu_lane]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc lane_height {} {
    set master [[ord::get_db] findMaster vpu_lane]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
