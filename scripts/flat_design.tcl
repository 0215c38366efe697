# ============================================================================
# flat_design.tcl : the flat cluster of one mode and corner, read and timed
# ============================================================================
# Sourced by the flat sessions (flat_timing.tcl, lane_min_budget.tcl). The
# environment names the Liberty of the corner (FLAT_LIBERTY), both
# netlists, both levels' parasitics, the top's constraints (FLAT_SDC) and
# the lane count that the RTL builds; SIGNOFF_MODE names the mode.

# ----------------------------------------------------------------------------
# Cluster reference
# ----------------------------------------------------------------------------
# The cluster's ports count from the clock arrival at the register nearest
# the mean of the spine's registers. That is the reference of the top's
# own flow and sign-off, where the lanes are timing views whose registers
# are not counted. Read flat, the lanes' registers would join the mean and
# move the reference about 19 ps later at the slow corner, so the two
# timings would judge the same port path against different clocks. This
# finds the register with the core clock alone declared and propagated, by
# the clock arrival procedures that the constraints use
# (/opt/signoff/sdc.tcl), before the constraints are read; the top's
# constraints then take it from ::cluster_reference_pin.
proc flat_cluster_reference {lanes} {
    source /opt/signoff/sdc.tcl
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        set in_lane 0
        foreach lane $lanes {
            if {[string first "$lane/" $name] == 0} {
                set in_lane 1
                break
            }
        }
        if {$in_lane || [get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge ne "rise"} {
            continue
        }
        set seen [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $seen clk]} {
            continue
        }
        set corners [dict get $seen clk]
        if {[dict size $corners] != 1} {
            error "cluster reference: [dict size $corners] corners at $name, the session loads one"
        }
        lappend arrivals [list $name [lindex [dict values $corners] 0]]
    }
    if {![llength $arrivals]} {
        error "cluster reference: no spine register on clk"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
    set best ""
    set best_off inf
    foreach item [lsort -index 0 $arrivals] {
        lassign $item name time
        if {abs($time - $mean) < $best_off} {
            set best $name
            set best_off [expr {abs($time - $mean)}]
        }
    }
    puts [format "cluster reference: %s, %.2f ps from the mean %.2f ps of %d spine registers" \
        $best [expr {$best_off * 1e12}] [expr {$mean * 1e12}] [llength $arrivals]]
    return $best
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Reads libraries, netlists, parasitics and constraints, and returns the
# lane instances, sorted.
proc flat_read_design {} {
    foreach library $::env(FLAT_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_LANE_NETLIST)
    link_design agogo_vpu

    set lanes [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == vpu_lane"] { get_full_name $cell }]]
    if {[llength $lanes] != $::env(FLAT_LANE_COUNT)} {
        error "[llength $lanes] vpu_lane instances, the RTL builds $::env(FLAT_LANE_COUNT)"
    }
    foreach lane $lanes {
        if {![get_property [get_cells $lane] is_hierarchical]} {
            error "$lane is linked as a library cell, not as the lane's netlist"
        }
    }

    flat_read_parasitics $lanes

    # The port budgets refer to the mean register arrival of the built tree,
    # so the tree is declared built before the SDC is read.
    set ::cluster_reference_pin [flat_cluster_reference $lanes]
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)

    # The SDC's set_load comes after the parasitics, and OpenSTA times such a
    # load wrongly until the parasitics are read again.
    flat_read_parasitics $lanes

    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "clock [get_full_name $clock] is not propagated"
        }
    }
    return $lanes
}

proc flat_read_parasitics {lanes} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}
