# ============================================================================
# clock.tcl : clock tree queries and latency reports
# ============================================================================

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock tree buffers with the arrival at their output at one corner, in ps.
proc clock_buffer_arrivals {clock corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set pin  [get_pins "[$inst getName]/Y"]
        set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $seen $clock $corner]} {
            lappend arrivals [list $inst [expr {[dict get $seen $clock $corner] * 1e12}]]
        }
    }
    return $arrivals
}

# The buffer whose output arrival is nearest the target, counting 1 ps for
# every 2 um of distance from the point.
proc clock_buffer_near {arrivals target x y} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_score inf
    foreach item $arrivals {
        lassign $item inst arrival
        lassign [$inst getLocation] ix iy
        set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
        set score [expr {abs($arrival - $target) + $distance / 2.0}]
        if {$score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    return $best
}

# Mean register arrival and each bank's lead on it, at every corner, in ps.
proc report_bank_clock_lead {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        puts [format "clock %s %s: mean register arrival %.1f ps over %d registers" \
            $name $corner [expr {$mean * 1e12}] [dict size $pins]]
    }
    foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $name]} {
            continue
        }
        dict for {corner time} [dict get $arrivals $name] {
            puts [format "  %-40s %s arrival %.1f ps, lead %.1f ps" [get_full_name $pin] $corner \
                [expr {$time * 1e12}] [expr {([dict get $means $corner] - $time) * 1e12}]]
        }
    }
}
