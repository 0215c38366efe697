# ============================================================================
# budget_slack.tcl : lane port slack of one level, mode and corner
# ============================================================================

set out $::env(BUDGET_OUT)
set summary [open [file join $out summary.tsv] w]

proc figure {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# An error anywhere leaves the summary without its last line, which the
# driver reads as a session that did not finish.
if {[catch {

# libraries
foreach library $::env(BUDGET_LIBERTY) {
    read_liberty $library
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "time unit is [sta::unit_scale time] s, not 1 ps"
}

# netlist
set design $::env(BUDGET_DESIGN)
read_verilog $::env(BUDGET_NETLIST)
link_design $design

# The top links every lane to its Liberty view, as the top's sign-off does.
set lanes {}
if {$design eq "agogo_vpu"} {
    set lanes [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == vpu_lane"] { get_full_name $cell }]]
    figure lanes [join $lanes ,]
    if {[llength $lanes] != $::env(BUDGET_LANE_COUNT)} {
        error "[llength $lanes] vpu_lane instances, the RTL builds $::env(BUDGET_LANE_COUNT)"
    }
    foreach lane $lanes {
        if {[get_property [get_cells $lane] is_hierarchical]} {
            error "$lane is linked as a netlist, not as the lane's Liberty view"
        }
    }
}

# parasitics and constraints
# The port budgets refer to the mean register arrival of the built tree, so
# the tree is declared built before the SDC is read. The SDC's set_load
# comes after the parasitics, and OpenSTA times such a load wrongly until
# the parasitics are read again.
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_full_name $clock] is not propagated"
    }
}

# annotation
# Drivers without parasitics are counted only where they have loads.
report_parasitic_annotation -report_unannotated > [file join $out unannotated.txt]
set unannotated 0
set listing [open [file join $out unannotated.txt]]
foreach line [split [read $listing] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [$pin net]
    if {$net in {NULL {}}} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
        incr unannotated
        puts "unannotated driver with loads: $name"
    }
}
close $listing
figure unannotated_drivers $unannotated

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# The lane alone is timed from its input ports and to its output ports. The
# top is timed to the lanes' input pins and through their output pins,
# whose paths start at the lane's clock pin in the Liberty view.
proc group_objects {patterns} {
    set objects {}
    foreach pattern $patterns {
        if {![llength $::lanes]} {
            set found [get_ports -quiet $pattern]
        } else {
            set found {}
            foreach lane $::lanes {
                set pins [get_pins -quiet "$lane/$pattern"]
                if {![llength $pins]} {
                    error "no pin of $lane matches $pattern"
                }
                lappend found {*}$pins
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend objects {*}$found
    }
    return $objects
}

proc path_options {direction objects} {
    if {$direction eq "in"} {
        return [expr {[llength $::lanes] ? [list -to $objects] : [list -from $objects]}]
    }
    return [expr {[llength $::lanes] ? [list -through $objects] : [list -to $objects]}]
}

# The worst path end over every path group, or nothing.
proc worst_end {options check} {
    set worst {}
    foreach end [find_timing_paths {*}$options -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        if {$worst eq {} || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc startpoint {end} {
    get_full_name [[[$end path] start_path] pin]
}

set paths_file [file join $out paths.rpt]
close [open $paths_file w]
foreach entry $::env(BUDGET_GROUPS) {
    lassign $entry group direction patterns
    set options [path_options $direction [group_objects $patterns]]
    foreach check $::env(BUDGET_CHECKS) {
        set end [worst_end $options $check]
        if {$end eq {}} {
            figure slack $group $direction $check none - -
            continue
        }
        figure slack $group $direction $check [picoseconds [$end slack]] [startpoint $end] [get_full_name [$end pin]]
        report_checks {*}$options -path_delay $check -format full_clock_expanded \
            -fields {input_pins slew capacitance fanout} -digits 2 >> $paths_file
    }
}

# ----------------------------------------------------------------------------
# Load and store path to the farthest lanes
# ----------------------------------------------------------------------------
# Each segment's worst setup path, reported with every pin so that the
# driver can add up its net and buffer delays.
proc segment {step options} {
    set end [worst_end $options max]
    if {$end eq {}} {
        error "segment $step has no constrained path"
    }
    figure segment $step [picoseconds [$end slack]] [startpoint $end] [get_full_name [$end pin]]
    report_checks {*}$options -path_delay max -format full -fields {input_pins} -digits 3 \
        > [file join $::out segment_$step.rpt]
}

# The registers that start the paths into some pins, by their data pins
# (the scan pins of the kit's scan flops left out), and the registers that
# some pins load, by their clock pins.
proc register_data_pins {pins} {
    set found {}
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
        if {![get_property $start is_register_clock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {SE SI}} {
                lappend found $pin
            }
        }
    }
    if {![llength $found]} {
        error "no register drives [get_full_name [lindex $pins 0]]"
    }
    return [lsort -unique $found]
}

proc register_clock_pins {pins} {
    set found {}
    foreach end [get_fanout -from $pins -flat -endpoints_only] {
        if {[get_property $end is_port]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend found $pin
            }
        }
    }
    if {![llength $found]} {
        error "[get_full_name [lindex $pins 0]] loads no register"
    }
    return [lsort -unique $found]
}

if {[info exists ::env(BUDGET_FARTHEST)] && $::env(BUDGET_FARTHEST) ne ""} {
    set load_pins  {}
    set store_pins {}
    foreach lane $::env(BUDGET_FARTHEST) {
        if {$lane ni $lanes} {
            error "no lane $lane among $lanes"
        }
        foreach name {ld_valid ld_data* ld_present} {
            lappend load_pins {*}[get_pins $lane/$name]
        }
        foreach name {st_valid st_data* st_beat* st_active st_last} {
            lappend store_pins {*}[get_pins $lane/$name]
        }
    }
    set load_ports   [get_ports {lsu_ld_valid lsu_ld_data* lsu_ld_mask*}]
    set west         [register_clock_pins $load_ports]
    set distribution [register_data_pins $load_pins]
    figure west_registers [llength $west]
    figure distribution_pins [llength $distribution]

    segment 1 [list -from $load_ports]
    segment 2 [list -from $west -to $distribution]
    segment 3 [list -to $load_pins]
    segment 4 [list -through $store_pins]
    segment 5 [list -to [get_ports {lsu_st_valid lsu_st_data* lsu_st_mask* lsu_st_index* lsu_st_last}]]
    segment 6 [list -from [get_ports lsu_st_ready]]

    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            figure buffer_cell [get_name $cell]
        }
    }
}

figure complete 1

} message]} {
    puts "Error: $message"
    exit 1
}
close $summary
