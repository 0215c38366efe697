# ============================================================================
# path_classes.tcl : worst path of each class between the clock's groups
# ============================================================================
# Sourced by flat_timing.tcl once the flat cluster is timed. Three tables:
#
# classes.tsv: the worst setup and hold path from each group of clocked
# cells to each other group. The groups are the spine's registers, the
# lanes' registers and the lanes' SRAMs, the three groups whose insertion
# delays the clock report gives. A class with no path is written as such.
#
# holdbuf.tsv: for each part of the load/store interface, the setup paths
# through it (the worst path to each of up to PATHS_PER_GROUP endpoints),
# and on each the delay of the cells that hold repair inserted (hold<N>,
# cell delay from the buffer's input to its output). This shows whether
# hold repair took setup margin on the interface. The parts lsu_load_in and
# lsu_store_out hold every lsu_ld_* and lsu_st_* port, of either direction.
#
# ports.tsv: the worst setup and hold path of each group of the cluster's
# ports that has a budget of its own (write_port_groups, below).
#
# nohold.tsv: the worst hold path to each endpoint through each lane port
# group, with the delay of its hold cells and its slack less that delay,
# an estimate of the slack without hold repair (loads and wires unchanged).

set PATHS_PER_GROUP 400
# A hold cell may sit only on a setup path of the load/store interface with
# at least this much setup slack (ps), in the session's mode and corner.
set HOLD_SETUP_LIMIT 150.0
set HOLD_BUFFER {^hold[0-9]+$}

proc class_groups {lanes} {
    set spine {}
    set lane {}
    set sram {}
    foreach cell [all_registers] {
        set name [get_full_name $cell]
        if {[get_property $cell ref_name] eq "fakeregfile_64x64"} {
            lappend sram $cell
        } elseif {[pin_group $name $lanes] eq "spine"} {
            lappend spine $cell
        } else {
            lappend lane $cell
        }
    }
    foreach {name cells} [list spine $spine lane $lane sram $sram] {
        if {![llength $cells]} {
            error "no clocked cell in the group $name"
        }
    }
    list spine $spine lane $lane sram $sram
}

proc path_row {class check path} {
    if {![llength $path]} {
        return [join [list $class $check none - - -] \t]
    }
    set path [lindex $path 0]
    join [list $class $check path [format %.2f [get_property $path slack]] \
              [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]] \t
}

proc write_path_classes {lanes file} {
    set groups [class_groups $lanes]
    set table [open $file w]
    puts $table "class\tcheck\tstate\tslack_ps\tstartpoint\tendpoint"
    foreach {from from_cells} $groups {
        foreach {to to_cells} $groups {
            if {$from eq $to} {
                continue
            }
            foreach check {max min} {
                set path [find_timing_paths -from $from_cells -to $to_cells -path_delay $check \
                              -group_path_count 1 -sort_by_slack]
                puts $table [path_row "$from>$to" $check $path]
            }
        }
    }
    close $table
}

# Delay of the hold buffers along one path, in ps, and their count.
proc hold_buffer_delay {path} {
    set delay 0.0
    set count 0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -of_objects $pin]
        set leaf [get_property $cell name]
        if {[regexp $::HOLD_BUFFER $leaf] && [get_property $pin direction] eq "output" && $previous ne ""} {
            set delay [expr {$delay + $arrival - $previous}]
            incr count
        }
        set previous $arrival
    }
    list $delay $count
}

proc write_hold_buffer_paths {lanes file} {
    set parts [list \
        lsu_load_in    [get_ports -quiet lsu_ld_*] \
        lane_load      [concat {*}[lmap lane $lanes {get_pins -quiet $lane/ld_*}]] \
        lane_store     [concat {*}[lmap lane $lanes {get_pins -quiet $lane/st_*}]] \
        lsu_store_out  [get_ports -quiet lsu_st_*]]
    set table [open $file w]
    puts $table "part\tpaths\twith_hold\tworst_slack_ps\tworst_with_hold_ps\thold_delay_ps\thold_cells\tmost_hold_ps\thold_below_limit\tendpoint"
    foreach {part pins} $parts {
        if {![llength $pins]} {
            error "no pin of the load/store part $part"
        }
        set paths [find_timing_paths -through $pins -path_delay max -group_path_count $::PATHS_PER_GROUP \
                       -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no setup path through the load/store part $part"
        }
        set worst {}
        set worst_hold {}
        set with_hold 0
        set below_limit 0
        set most 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            lassign [hold_buffer_delay $path] delay count
            if {$count > 0} {
                incr with_hold
                if {$slack < $::HOLD_SETUP_LIMIT} {
                    incr below_limit
                }
                if {$delay > $most} {
                    set most $delay
                }
                if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
                    set worst_hold [list $slack $delay $count [get_full_name [get_property $path endpoint]]]
                }
            }
        }
        if {$worst_hold eq ""} {
            set worst_hold [list - 0.0 0 -]
        }
        lassign $worst_hold hold_slack hold_delay hold_count endpoint
        if {$hold_slack ne "-"} {
            set hold_slack [format %.2f $hold_slack]
        }
        puts $table [join [list $part [llength $paths] $with_hold [format %.2f $worst] $hold_slack \
                               [format %.2f $hold_delay] $hold_count [format %.2f $most] $below_limit $endpoint] \t]
    }
    close $table
}

# ports.tsv: the worst setup and hold path from or to each group of the
# cluster's ports that has a budget of its own in the specification.
proc write_port_groups {file} {
    set groups [list \
        sequencer_in  in  {seq_op_valid seq_op_data* rst_n} \
        sequencer_out out {seq_op_ready seq_cmp_*} \
        load_store_in in  {lsu_ld_valid lsu_ld_data* lsu_ld_mask* lsu_st_ready} \
        load_store_out out {lsu_ld_ready lsu_st_*} \
        ring_in       in  {ring_rst_n ring_in_*} \
        ring_out      out {ring_out_*}]
    set table [open $file w]
    puts $table "group\tdirection\tcheck\tstate\tslack_ps\tstartpoint\tendpoint"
    foreach {group direction patterns} $groups {
        set ports [get_ports -quiet $patterns -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]"]
        if {![llength $ports]} {
            error "no $direction port of the group $group"
        }
        foreach check {max min} {
            if {$direction eq "in"} {
                set path [find_timing_paths -from $ports -path_delay $check -group_path_count 1 -sort_by_slack]
            } else {
                set path [find_timing_paths -to $ports -path_delay $check -group_path_count 1 -sort_by_slack]
            }
            if {![llength $path]} {
                error "no $check path of the port group $group"
            }
            set row [path_row $group $check $path]
            puts $table [join [linsert [split $row \t] 1 $direction] \t]
        }
    }
    close $table
}

proc write_hold_without_cells {lanes file} {
    set table [open $file w]
    puts $table "part\tendpoint\tslack_ps\thold_cells_ps\twithout_ps"
    foreach {part pattern} {issue iss_* load ld_* store st_* scoreboard sb_*} {
        set pins [concat {*}[lmap lane $lanes {get_pins -quiet $lane/$pattern}]]
        if {![llength $pins]} {
            error "no lane pin $pattern"
        }
        set paths [find_timing_paths -through $pins -path_delay min -group_path_count 3000 \
                       -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no hold path through the lane pins $pattern"
        }
        foreach path $paths {
            lassign [hold_buffer_delay $path] delay count
            set slack [get_property $path slack]
            puts $table [join [list $part [get_full_name [get_property $path endpoint]] [format %.2f $slack] \
                                   [format %.2f $delay] [format %.2f [expr {$slack - $delay}]]] \t]
        }
    }
    close $table
}
