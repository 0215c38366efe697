# ============================================================================
# estimated_inputs.tcl : netlist and placement parasitics of a database
# ============================================================================

foreach library $::env(ESTIMATE_LIBERTY) {
    read_liberty $library
}
read_db $::env(ESTIMATE_ODB)

# wire estimate of the flow
source [file join [file dirname [info script]] .. flow common parasitics.tcl]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# netlist without physical cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)
