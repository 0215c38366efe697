# ============================================================================
# place.tcl : lane boundary band and scan chains after global placement
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common scan.tcl]
source [file join $common place.tcl]

# boundary band
# The flops behind the ports, with the port buffers and inverters between,
# are moved into a band along the spine edge at their own x; detailed
# placement then legalises them there. The band is sized for half density
# and is at least eight rows tall.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / double([$block getDbUnitsPerMicron])}]
set right  [expr {[$core xMax] / double([$block getDbUnitsPerMicron])}]
set bottom [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}]

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"
            && ![string match scan_* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set band_cells  [boundary_cells $ports]
set row_height  0.27
set band_rows   [expr {max(8, int(ceil([cell_area $band_cells] / 0.5 / ($right - $left) / $row_height)))}]
set band_top    [expr {$bottom + $band_rows * $row_height}]
move_into_box boundary_band $band_cells [list $left $bottom $right $band_top]

# scan chains
source [file join [file dirname [info script]] scan.tcl]

# supplies of the buffers added since the grid
global_connect
