# ============================================================================
# lane_min_budget.tcl : earliest arrival at each lane port, flat, one corner
# ============================================================================
# The lane's minimum port delays count from the lane's own reference
# register (the register nearest the mean arrival of the lane's registers,
# as the lane's constraints find it alone; LANE_REFERENCE names its clock
# pin). This session times the flat cluster of one corner in func mode and
# writes, for every functional port of every lane, relative to the early
# clock arrival at that lane's reference pin, in ps:
#
# input:  the earliest data arrival at the spine's cell that drives the
#         port: the launching register's clock, its clock to output and the
#         path to the pin, on the fastest path (rise or fall). The lane may
#         count on no data earlier than this.
# output: the earliest arrival that the spine's hold checks allow at the
#         lane's cell that drives the port: that cell's earliest arrival
#         less the least hold slack at the port's loads in the spine. The
#         hold uncertainty of the spine's checks is inside it.
#
# The table is min_ports.tsv; the worst port of each group and direction
# gets its path in min_paths.rpt, the input's from its launching register.

set out $::env(FLAT_OUT)
set summary [open [file join $out summary.tsv] w]

proc figure {name value} {
    puts $::summary "$name\t$value"
    flush $::summary
}

# A value of a pin property, or "" where no path reaches the pin.
proc timing_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc earliest {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [timing_value $pin $property]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc port_group {port} {
    foreach {group patterns} {
        issue      {iss_* rst_n}
        load       {ld_valid ld_data* ld_present}
        credit     {ld_credit}
        store      {st_valid st_data* st_beat* st_active st_last}
        st_credit  {st_credit}
        scoreboard {sb_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return ""
}

if {[catch {

if {![info exists ::lane_min_budget_design]} {
    source [file join [file dirname [info script]] flat_design.tcl]
    set lanes [flat_read_design]
}
figure lanes [join $lanes ,]
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "time unit is [sta::unit_scale time] s, not 1 ps"
}
sta::worst_slack_cmd min

set table [open [file join $out min_ports.tsv] w]
puts $table "lane\tport\tgroup\tdirection\tvalue_ps\tcell"
set worst {}
set rows 0
foreach lane $lanes {
    set reference [get_pins -quiet "$lane/$::env(LANE_REFERENCE)"]
    if {![llength $reference]} {
        error "no reference pin $lane/$::env(LANE_REFERENCE)"
    }
    set reference_time [timing_value $reference arrival_min_rise]
    if {$reference_time eq ""} {
        error "no clock arrival at [get_full_name $reference]"
    }
    foreach hpin [get_pins $lane/*] {
        set port [lindex [split [get_full_name $hpin] /] end]
        set group [port_group [regsub {\[\d+\]$} $port {}]]
        if {$group eq ""} {
            if {![string match scan_* $port] && $port ne "clk"} {
                error "lane port $port belongs to no group"
            }
            continue
        }
        set direction [get_property $hpin direction]
        # leaf pins on the port's net inside the lane and on the spine's net
        # outside it
        set net [get_nets -quiet $lane/$port]
        set outer [$hpin net]
        if {![llength $net] || $outer in {NULL {}}} {
            error "no net at both sides of $lane/$port"
        }
        set inside [get_pins -quiet -of_objects $net]
        set outside {}
        foreach pin [get_pins -quiet -of_objects $outer] {
            if {![get_property $pin is_hierarchical]} {
                lappend outside $pin
            }
        }
        if {$direction eq "input"} {
            set drivers [lmap pin $outside {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
            if {[llength $drivers] != 1} {
                # a lane input tied in the spine has no timed driver
                puts "skipped: $lane/$port has [llength $drivers] drivers in the spine"
                continue
            }
            set driver [lindex $drivers 0]
            set time [earliest $driver]
            if {$time eq ""} {
                puts "skipped: no arrival at [get_full_name $driver]"
                continue
            }
            set value [expr {$time - $reference_time}]
            set key "$group input"
            set better [expr {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]}]
        } else {
            set drivers [lmap pin $inside {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
            set loads [lmap pin $outside {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
            if {[llength $drivers] != 1 || ![llength $loads]} {
                puts "skipped: $lane/$port has [llength $drivers] drivers and [llength $loads] loads in the spine"
                continue
            }
            set driver [lindex $drivers 0]
            set time [earliest $driver]
            set slack ""
            foreach load $loads {
                set value [timing_value $load slack_min]
                if {$value ne "" && ($slack eq "" || $value < $slack)} {
                    set slack $value
                }
            }
            if {$time eq "" || $slack eq ""} {
                puts "skipped: no arrival or hold slack at $lane/$port"
                continue
            }
            set value [expr {$time - $slack - $reference_time}]
            set key "$group output"
            set better [expr {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]}]
        }
        if {$better} {
            dict set worst $key [list $value $hpin]
        }
        puts $table [join [list $lane $port $group $direction [format %.2f $value] [get_full_name $driver]] \t]
        incr rows
    }
}
close $table
figure ports $rows

set paths [open [file join $out min_paths.rpt] w]
dict for {key item} $worst {
    lassign $item value hpin
    puts $paths [format "%s: %s, %.2f ps" $key [get_full_name $hpin] $value]
    close $paths
    report_checks -path_delay min -through $hpin -format full_clock_expanded -digits 2 \
        >> [file join $out min_paths.rpt]
    set paths [open [file join $out min_paths.rpt] a]
}
close $paths

figure complete 1

} message]} {
    puts "Error: $message"
    exit 1
}
close $summary
