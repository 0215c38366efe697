# ============================================================================
# parasitics.tcl : wire estimates for placement-stage timing
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is an M2 figure; clock
# nets are routed on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5
