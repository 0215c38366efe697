# ============================================================================
# legalise.tcl : legalising reach of the cluster's repair steps
# ============================================================================

# Tree and repair buffers on the long nets can land over a lane, up to a
# lane's height from the nearest row, and the flow legalises them with the
# default reach of 27 um. Every legalisation in a step that sources this
# file gets the reach of the placement step instead.
if {[info procs detailed_placement_default] eq ""} {
    rename detailed_placement detailed_placement_default
    proc detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement [list $::env(TOP_LEGALISE_REACH) $::env(TOP_LEGALISE_REACH)]
        }
        detailed_placement_default {*}$args
    }
}
