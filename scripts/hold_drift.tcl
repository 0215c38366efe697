# ============================================================================
# hold_drift.tcl : hold slack of every endpoint of one database
# ============================================================================

set out $::env(HOLD_DRIFT_OUT)
set table [open [file join $out slack.tsv] w]

proc figure {args} {
    puts $::table [join $args \t]
}

proc picoseconds {value} {
    format %.3f $value
}

# An error anywhere leaves the table without its last line, which the
# driver reads as a session that did not finish.
if {[catch {

# libraries of the flow's corners
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "time unit is [sta::unit_scale time] s, not 1 ps"
}

read_db $::env(HOLD_DRIFT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics
set parasitics $::env(HOLD_DRIFT_PARASITICS)
proc read_parasitics {} {
    switch $::parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            if {![grt::have_routes]} {
                error "the database holds no global route"
            }
            estimate_parasitics -global_routing
        }
        extracted {
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner $::env(HOLD_DRIFT_SPEF_[string toupper $corner])
            }
        }
        default {
            error "unknown parasitics '$::parasitics'"
        }
    }
}

# constraints
# The port delays refer to the mean register arrival of the built tree, so
# the tree is declared built and the parasitics are in place before the SDC
# is read. The SDC's set_load comes after the parasitics, and OpenSTA times
# such a load wrongly until the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_parasitics

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_full_name $clock] is not propagated"
    }
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
figure session [file tail $::env(HOLD_DRIFT_ODB)] $parasitics $mode [info exists ::env(SDC_SCAN_EN_FREE)]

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

# cells
set cells {}
set listing [open [file join $out cells.tsv] w]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    dict set cells $name $cell
    puts $listing "$name\t[get_property $cell ref_name]"
}
close $listing
figure cells [dict size $cells]

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------
# The worst hold path of every endpoint in every path group; an endpoint in
# several groups keeps its worst slack.
set endpoints {}
foreach corner $::env(CORNERS) {
    set slacks {}
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 \
                     -endpoint_path_count 1] {
        set pin  [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        dict set endpoints $name $pin
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {![dict size $slacks]} {
        error "no constrained hold path at $corner"
    }

    # The table must hold the corner's worst slack.
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set expected [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] / 1e-12}]
    if {abs($worst - $expected) > 0.001} {
        error "worst endpoint slack at $corner is [picoseconds $worst] ps, the timer's worst is [picoseconds $expected] ps"
    }
    dict for {name slack} $slacks {
        figure slack $corner $name [picoseconds $slack]
    }
    figure endpoints $corner [dict size $slacks]
    figure worst $corner [picoseconds $worst]
    dict set worst_by_corner $corner $slacks
}

# ----------------------------------------------------------------------------
# Cells changed since the reference database
# ----------------------------------------------------------------------------
# Cells added or resized after the reference (the database after the clock
# tree) are repair, not a change of parasitics. Hold cells (OpenROAD names
# them holdN) only add delay, so each endpoint in their fanout is also given
# its slack less the delay of the hold cells on its worst hold paths (up to
# PATHS_PER_ENDPOINT of them). Endpoints in the fanout of any other added or
# resized cell are listed as repaired.
set PATHS_PER_ENDPOINT 10
set HOLD_CELL {^hold[0-9]+$}

proc hold_cell_delay {path hold_cells} {
    set delay 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output" &&
            [dict exists $hold_cells [get_full_name [get_cells -of_objects $pin]]]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

proc fanout_endpoints {pins endpoints} {
    set found {}
    if {[llength $pins]} {
        foreach pin [get_fanout -from $pins -flat -endpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $endpoints $name]} {
                dict set found $name 1
            }
        }
    }
    return $found
}

if {[info exists ::env(HOLD_DRIFT_REFERENCE)] && $::env(HOLD_DRIFT_REFERENCE) ne ""} {
    set reference {}
    set listing [open $::env(HOLD_DRIFT_REFERENCE)]
    foreach line [split [read $listing] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] name master
        dict set reference $name $master
    }
    close $listing
    if {![dict size $reference]} {
        error "no cells in $::env(HOLD_DRIFT_REFERENCE)"
    }

    # Cells without an output (fill) are counted apart.
    set hold_cells {}
    set hold_outputs {}
    set repair_outputs {}
    set added 0
    set physical 0
    set resized 0
    dict for {name cell} $cells {
        set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {![dict exists $reference $name]} {
            if {![llength $pins]} {
                incr physical
            } elseif {[regexp $HOLD_CELL $name]} {
                dict set hold_cells $name 1
                lappend hold_outputs {*}$pins
            } else {
                incr added
                lappend repair_outputs {*}$pins
            }
        } elseif {[dict get $reference $name] ne [get_property $cell ref_name]} {
            incr resized
            lappend repair_outputs {*}$pins
        }
    }
    set removed 0
    dict for {name master} $reference {
        if {![dict exists $cells $name]} {
            incr removed
        }
    }
    figure changed_cells [dict size $hold_cells] $added $physical $resized $removed

    set held     [fanout_endpoints $hold_outputs $endpoints]
    set repaired [fanout_endpoints $repair_outputs $endpoints]
    figure changed_endpoints [dict size $held] [dict size $repaired]
    foreach name [dict keys $repaired] {
        figure repaired $name
    }

    foreach corner $::env(CORNERS) {
        set slacks [dict get $worst_by_corner $corner]
        foreach name [dict keys $held] {
            if {![dict exists $slacks $name]} {
                continue
            }
            set without {}
            foreach path [find_timing_paths -to [dict get $endpoints $name] -path_delay min -scenes $corner \
                              -group_path_count $PATHS_PER_ENDPOINT -endpoint_path_count $PATHS_PER_ENDPOINT \
                              -unique_paths_to_endpoint] {
                set slack [expr {[get_property $path slack] - [hold_cell_delay $path $hold_cells]}]
                if {$without eq "" || $slack < $without} {
                    set without $slack
                }
            }
            if {$without eq ""} {
                error "no hold path to $name at $corner"
            }
            figure held $corner $name [picoseconds $without]
        }
    }
}

figure complete 1

} message]} {
    puts "Error: $message"
    close $table
    exit 1
}
close $table
