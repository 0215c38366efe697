# ============================================================================
# flat_timing.tcl : one corner and mode of the flat cluster
# ============================================================================

set out $::env(FLAT_OUT)
set summary [open [file join $out summary.tsv] w]

proc figure {name value} {
    puts $::summary "$name\t$value"
    flush $::summary
}

proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# An error anywhere leaves the summary without its last line, which the
# driver reads as a session that did not finish.
if {[catch {

# libraries
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design agogo_vpu

set lanes [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == vpu_lane"] { get_full_name $cell }]]
figure lanes [join $lanes ,]
if {[llength $lanes] != $::env(FLAT_LANE_COUNT)} {
    error "[llength $lanes] vpu_lane instances, the RTL builds $::env(FLAT_LANE_COUNT)"
}
foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        error "$lane is linked as a library cell, not as the lane's netlist"
    }
}

# parasitics
proc read_parasitics {lanes} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}
read_parasitics $lanes

# constraints
# The SDC takes its mode from SIGNOFF_MODE, which the driver sets. The port
# budgets refer to the mean register arrival of the built tree, so the tree
# is declared built before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The SDC's set_load comes after the parasitics, and OpenSTA times such a
# load wrongly until the parasitics are read again.
read_parasitics $lanes

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_full_name $clock] is not propagated"
    }
}

# annotation
# Drivers without parasitics are counted only where they have loads: the
# tree's dummy loads and the unused load data ports drive nothing.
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

# register clock pins that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        if {$unclocked <= 20} {
            puts "no clock at [get_full_name $pin]"
        }
    }
}
figure unclocked_registers $unclocked

# slack
figure setup_wns_ps   [picoseconds [sta::worst_slack_cmd max]]
figure setup_tns_ps   [picoseconds [sta::total_negative_slack_cmd max]]
figure setup_failing  [sta::endpoint_violation_count max]
figure hold_wns_ps    [picoseconds [sta::worst_slack_cmd min]]
figure hold_tns_ps    [picoseconds [sta::total_negative_slack_cmd min]]
figure hold_failing   [sta::endpoint_violation_count min]

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 2 > [file join $out setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 2 > [file join $out hold_paths.rpt]

# clock arrivals
source [file join [file dirname [info script]] clock_report.tcl]
write_clock_arrivals clk $lanes [file join $out clock_pins.tsv]

# path classes between the clock's groups, and hold buffers on the
# load/store interface
source [file join [file dirname [info script]] path_classes.tcl]
write_path_classes $lanes [file join $out classes.tsv]
write_hold_buffer_paths $lanes [file join $out holdbuf.tsv]
write_port_groups [file join $out ports.tsv]
write_hold_without_cells $lanes [file join $out nohold.tsv]

figure complete 1

} message]} {
    puts "Error: $message"
    exit 1
}
close $summary
