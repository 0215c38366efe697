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

source [file join [file dirname [info script]] flat_design.tcl]
set lanes [flat_read_design]
figure lanes [join $lanes ,]
figure cluster_reference $::cluster_reference_pin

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
write_flop_arrivals ring_clk [file join $out ring_clock_pins.tsv]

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
