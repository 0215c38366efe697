# ============================================================================
# pg_spice.tcl : resistor network of one supply rail, for scripts/ir_map.py
# ============================================================================
# Run through the flow's `run` target of a level, with:
#   PG_ODB    database under RESULTS_DIR (e.g. 6_final.odb, or
#             2_3_floorplan_tapcell.odb with PG_PDN)
#   PG_RAIL   VDD or VSS (one rail a session: a second write_pg_spice in the
#             same session stopped with map::at)
#   PG_OUT    output file
#   PG_BARE   1: remove every cell but the hardened blocks first (the grid
#             alone, as for a comparison of grids on the floorplan)
#   PG_PDN    optional grid script, built with pdngen after PG_BARE
#   PG_BLOCK_MW  power of each hardened block in mW (its own sign-off run's)
#   PG_SOURCES   sign-off's feed points ([power.sources] in TOML), passed to
#             write_pg_spice as its sources
# write_pg_spice stops with map::at in its part for the current sinks, after
# the whole resistor network and the "* Sinks" header are written. That
# error is taken only when the file holds the header; scripts/ir_map.py sets
# sources and sinks itself and reads only the resistors.
# M8 and M9 get the resistances of flow/agogo_vpu/final.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
# The stage's SDC, or the floorplan's for the floorplan's own steps.
set sdc [file rootname $::env(PG_ODB)].sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set sdc 2_floorplan.sdc
}
load_design $::env(PG_ODB) $sdc

set block [ord::get_db_block]
if {[info exists ::env(PG_BARE)] && $::env(PG_BARE)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
}
if {[info exists ::env(PG_PDN)] && $::env(PG_PDN) ne ""} {
    source $::env(PG_PDN)
    pdngen
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PG_BLOCK_MW) / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
# feed points as x,y,size,voltage
set handle [open $::env(PG_SOURCES)]
set text   [read $handle]
close $handle
set points {}
foreach line [split $text "\n"] {
    if {[regexp "^$::env(PG_RAIL) = " $line]} {
        set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line]
    }
}
if {![llength $points]} {
    utl::error FLW 950 "no feed points of $::env(PG_RAIL) in $::env(PG_SOURCES)"
}
set vsrc $::env(OBJECTS_DIR)/pg_sources_$::env(PG_RAIL).csv
set handle [open $vsrc w]
foreach {all x y} $points {
    puts $handle "$x,$y,0.5,[expr {$::env(PG_RAIL) eq "VDD" ? 0.7 : 0.0}]"
}
close $handle
if {[catch {write_pg_spice -net $::env(PG_RAIL) -vsrc $vsrc $::env(PG_OUT)} error]} {
    set handle [open $::env(PG_OUT)]
    set complete [regexp -line {^\* Sinks$} [read $handle]]
    close $handle
    if {!$complete || $error ne "map::at"} {
        utl::error FLW 951 "write_pg_spice: $error"
    }
    utl::warn FLW 952 "write_pg_spice stopped in its sinks part ($error); the resistor network is complete"
}
