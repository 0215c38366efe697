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

# Input and output terminal names of a buffer master.
proc buffer_terminals {master} {
    set input  ""
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { set input [$mterm getName] }
            OUTPUT { set output [$mterm getName] }
        }
    }
    return [list $input $output]
}

# A buffer's input or output terminal.
proc buffer_pin {inst side} {
    lassign [buffer_terminals [$inst getMaster]] input output
    return [$inst findITerm [expr {$side eq "input" ? $input : $output}]]
}

proc is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# The net behind a clock gate: the output net of a cell other than a
# buffer that the timer finds in a clock network.
proc clock_gate_output {inst} {
    if {[[$inst getMaster] isBlock] || [is_buffer $inst]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[sta::is_clock [get_pins [string map {\\ {}} [$iterm getName]]]]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A clock buffer at (x, y) in database units, fed from the source net. The
# loads leave their net for the buffer's own. The net must not take the
# buffer's name, since a parasitics reader takes NAME:1 for a pin of the
# instance NAME.
proc clock_buffer_insert {name master_name x y source loads} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 970 "no master $master_name for clock buffer $name"
    }
    lassign [buffer_terminals $master] input output
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm $input] connect $source
    [$buffer findITerm $output] connect $net
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock latency of a hardened block's clock pin in its timing view at one
# corner: the earliest and the latest of its registers, in ps.
proc block_clock_latency {corner cell pin} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[file extension $library] eq ".gz"} {
            continue
        }
        set file [open $library]
        set text [read $file]
        close $file
        if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at]} {
            continue
        }
        if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
            utl::error FLW 976 "$library gives no time unit"
        }
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        if {![regexp -indices -start [lindex $cell_at 0] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text pin_at]} {
            utl::error FLW 977 "$library has no pin $pin in cell $cell"
        }
        set end [string first "pin(" $text [lindex $pin_at 1]]
        set group [string range $text [lindex $pin_at 1] [expr {$end < 0 ? "end" : $end}]]
        set found {}
        foreach {-> side value} [regexp -all -inline \
            {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
            $group] {
            dict set found $side [expr {$value * $scale}]
        }
        if {![dict exists $found min] || ![dict exists $found max]} {
            utl::error FLW 978 "$library gives no clock tree latency for $cell/$pin"
        }
        return [list [dict get $found min] [dict get $found max]]
    }
    utl::error FLW 979 "no $corner timing view holds cell $cell"
}

# Insertion delay of a clock at one corner, in ps: its registers, the port
# registers' distance from their mean, the clock pins of the hardened
# blocks and, from the blocks' timing views, their registers.
proc report_cluster_clock {clock corner {port_registers {}}} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean     [expr {[dict get $means $corner] * 1e12}]
    set earliest inf
    set latest   -inf
    dict for {pin corners} $pins {
        set time [expr {[dict get $corners $corner] * 1e12}]
        set earliest [expr {min($earliest, $time)}]
        set latest   [expr {max($latest, $time)}]
    }
    puts [format "clock %s %s: registers mean %.1f ps, %.1f to %.1f ps (spread %.1f ps) over %d" \
        $name $corner $mean $earliest $latest [expr {$latest - $earliest}] [dict size $pins]]

    set offset 0.0
    set counted 0
    foreach pin $port_registers {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $name $corner]} {
            continue
        }
        set offset [expr {max($offset, abs([dict get $arrivals $name $corner] * 1e12 - $mean))}]
        incr counted
    }
    if {$counted} {
        puts [format "  port registers: %d, at most %.1f ps from the mean" $counted $offset]
    }

    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set pin     [get_pins [string map {\\ {}} [$iterm getName]]]
            set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] \
                $name $corner] * 1e12}]
            lassign [block_clock_latency $corner [[$inst getMaster] getName] [[$iterm getMTerm] getName]] \
                early late
            set centre [expr {$arrival + ($early + $late) / 2.0}]
            puts [format "  %-20s pin %.1f ps, registers %.1f to %.1f ps, centre %.1f ps (%+.1f on the mean)" \
                [get_full_name $pin] $arrival [expr {$arrival + $early}] [expr {$arrival + $late}] $centre \
                [expr {$centre - $mean}]]
            set earliest [expr {min($earliest, $arrival + $early)}]
            set latest   [expr {max($latest, $arrival + $late)}]
        }
    }
    puts [format "  all registers: insertion %.1f to %.1f ps, spread %.1f ps" $earliest $latest \
        [expr {$latest - $earliest}]]
}
