# ============================================================================
# floorplan.tcl : lane scan flop swap
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common scan.tcl]

# scan flops
scan_swap_flops scan_en
