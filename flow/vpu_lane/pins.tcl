# ============================================================================
# pins.tcl : lane ports on M5 along the spine edge
# ============================================================================

source [file join [file dirname [info script]] .. common pins.tcl]

# Every port sits on the bottom edge, which faces the spine in both rows.
# Outputs take the left half, inputs the right half, and the clock the
# centre. Each scan chain has its ports below the quarter of the core that
# it runs through.
set core   [[ord::get_db_block] getCoreArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set left   [expr {[$core xMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set centre [expr {($left + $right) / 2.0}]

set strap_keepouts [strap_keepouts $::env(LANE_M5_STRAP_OFFSET) $::env(LANE_M5_STRAP_PITCH) \
    0.312 $left $right]

# clock and scan enable
place_port_row clk     M5 bottom [expr {$centre - 0.3}] [expr {$centre + 0.3}] $strap_keepouts
place_port_row scan_en M5 bottom [expr {$centre + 1.5}] [expr {$centre + 2.5}] $strap_keepouts

# scan chains
set quarter [expr {($right - $left) / 4.0}]
set keepouts $strap_keepouts
lappend keepouts [list [expr {$centre - 1.0}] [expr {$centre + 3.0}]]
for {set chain 0} {$chain < 4} {incr chain} {
    set middle [expr {$left + ($chain + 0.5) * $quarter}]
    place_port_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 bottom \
        [expr {$middle - 0.5}] [expr {$middle + 0.5}] $strap_keepouts
    lappend keepouts [list [expr {$middle - 0.7}] [expr {$middle + 0.7}]]
}

# outputs: scoreboard, load credit, store
set outputs [port_names {sb_done* sb_phase* sb_flags* ld_credit st_valid st_data* st_beat* st_active st_last}]
place_port_row $outputs M5 bottom [expr {$left + 2.0}] [expr {$centre - 2.0}] $keepouts

# inputs: reset, issue, load, store credit
set inputs [port_names {rst_n iss_valid iss_slot* iss_phase iss_unit* iss_op* iss_vd* iss_vs1* \
    iss_vs2* iss_vs3* iss_masked iss_mask_sel* iss_count* iss_beats* iss_scalar* iss_dep_valid* \
    iss_dep_slot* ld_valid ld_data* ld_present st_credit}]
place_port_row $inputs M5 bottom [expr {$centre + 4.0}] [expr {$right - 2.0}] $keepouts
