# ============================================================================
# cts.tcl : cluster clock tree preparation
# ============================================================================

# The tree's buffers on the long root nets can land over a lane, up to half
# a lane from the nearest row, and the flow legalises them with the default
# reach of 27 um. Every legalisation in this step gets the reach of the
# placement step instead.
if {[info procs detailed_placement_default] eq ""} {
    rename detailed_placement detailed_placement_default
    proc detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement [list $::env(TOP_LEGALISE_REACH) $::env(TOP_LEGALISE_REACH)]
        }
        detailed_placement_default {*}$args
    }
}
