# ============================================================================
# clock_report.tcl : clock arrivals at flops, SRAMs and lane pins
# ============================================================================

# Rising-edge arrival at a leaf pin, early and late, in ps. Timing must be
# up to date: OpenSTA does not time hierarchical pins, so only leaf pins are
# asked.
proc clock_arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc pin_group {name lanes} {
    foreach lane $lanes {
        if {[string first "$lane/" $name] == 0} {
            return $lane
        }
    }
    return spine
}

proc write_clock_arrivals {clock lanes file} {
    if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
        error "time unit is [sta::unit_scale time] s, not 1 ps"
    }
    sta::worst_slack_cmd max
    set table [open $file w]
    puts $table "kind\tgroup\tpin\tearly_ps\tlate_ps"

    # source
    # The first cells behind the clock port carry the SDC's driving cell.
    set root [get_nets $clock]
    foreach pin [get_pins -of_objects $root -filter "direction == input"] {
        puts $table [join [list source top [get_full_name $pin] {*}[clock_arrival $pin]] \t]
    }

    # lane clock pins
    # The arrival at a lane's clock pin is read at the cells that the pin
    # drives inside the lane, a few microns behind it.
    foreach lane $lanes {
        set net [get_nets $lane/clk]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {![llength $loads]} {
            error "$lane/clk drives nothing"
        }
        foreach pin $loads {
            puts $table [join [list port $lane [get_full_name $pin] {*}[clock_arrival $pin]] \t]
        }
    }

    # SRAM clock pins
    set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
    foreach sram $srams {
        foreach name {rclk wclk} {
            set pin [get_pins [get_full_name $sram]/$name]
            set full [get_full_name $pin]
            puts $table [join [list sram [pin_group $full $lanes] $full {*}[clock_arrival $pin]] \t]
        }
    }

    # flops
    set flops 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
            continue
        }
        set full [get_full_name $pin]
        puts $table [join [list flop [pin_group $full $lanes] $full {*}[clock_arrival $pin]] \t]
        incr flops
    }
    close $table
    puts "clock $clock: [llength $srams] SRAMs and $flops flops written to $file"
}

# Arrivals at the flops of a clock without lanes or SRAMs (ring_clk), in
# the same table form.
proc write_flop_arrivals {clock file} {
    if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
        error "time unit is [sta::unit_scale time] s, not 1 ps"
    }
    sta::worst_slack_cmd max
    set table [open $file w]
    puts $table "kind\tgroup\tpin\tearly_ps\tlate_ps"

    # source
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
        puts $table [join [list source top [get_full_name $pin] {*}[clock_arrival $pin]] \t]
    }

    # flops
    set flops 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        puts $table [join [list flop spine [get_full_name $pin] {*}[clock_arrival $pin]] \t]
        incr flops
    }
    close $table
    puts "clock $clock: $flops flops written to $file"
}
