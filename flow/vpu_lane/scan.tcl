# ============================================================================
# scan.tcl : lane scan chains stitched after global placement
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# Four chains, one for each quarter of the core by x, each with an equal
# share of the flops, starting and ending at its own pins on the spine edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set chains 4
set count  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap item [lrange $flops $first $last] {lindex $item 1}]
    set order [scan_serpentine $members [expr {round(2.7 * $dbu)}]]
    scan_connect_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]" BUFx2_ASAP7_75t_L
}
