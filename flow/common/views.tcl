# ============================================================================
# views.tcl : abstract LEF and one corner's timing view of a block
# ============================================================================

# One corner is loaded, so the view holds only that corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The view's constraints have no port driver (SDC_VIEW).
set ::env(SDC_VIEW) 1
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)

# parasitics
# A routed block is extracted; earlier stages use the placement estimate.
if {[string index $stage 0] >= 5} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.spef
    read_spef $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.spef
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
}
