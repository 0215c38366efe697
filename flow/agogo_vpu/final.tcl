# ============================================================================
# final.tcl : cluster final report settings
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the final report. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# net names
# A net named like an instance breaks the parasitics readers, which take
# NAME:1 for a pin of the instance NAME. Such nets get a suffix.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 990 "$renamed nets renamed apart from their instances"
