# ============================================================================
# pins.tcl : cluster ports on the west, north and south edges
# ============================================================================

source [file join [file dirname [info script]] .. common pins.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set spine_bottom [expr {$::env(TOP_SOUTH_ROW_Y) + [lane_height]}]
set spine_top    [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]

# clock
# The clock enters at the centre of the south edge on M7.
place_port_row clk M7 bottom [expr {$centre - 0.2}] [expr {$centre + 0.2}] {} 1.0

# west edge
# The sequencer and load/store ports take the spine's 50 um on M4 and M6
# together, alternating, in the order of their interfaces from the top.
set west [port_names {seq_op_valid seq_op_data* seq_op_ready seq_cmp_valid seq_cmp_flags* \
    lsu_ld_valid lsu_ld_data* lsu_ld_mask* lsu_ld_ready lsu_st_valid lsu_st_data* lsu_st_mask* \
    lsu_st_index* lsu_st_last lsu_st_ready rst_n}]
set west [lreverse $west]
set on_m4 {}
set on_m6 {}
foreach port $west {
    if {[llength $on_m4] <= [llength $on_m6]} {
        lappend on_m4 $port
    } else {
        lappend on_m6 $port
    }
}
place_port_row $on_m4 M4 left [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]
place_port_row $on_m6 M6 left [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]

# north edge
# The ring and scan ports sit above lane 0 and reach the spine on M7.
set lane_left  $::env(TOP_LANE_X0)
set lane_right [expr {$lane_left + [lane_width]}]
set north [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* \
    scan_en scan_in* scan_out*}]
place_port_row $north M7 top [expr {$lane_left + 2.0}] [expr {$lane_right - 2.0}]
