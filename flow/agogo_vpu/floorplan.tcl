# ============================================================================
# floorplan.tcl : spine scan flop swap
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

# scan flops
scan_swap_flops scan_en
