# ============================================================================
# config.mk : ORFS settings of the agogo_vpu top level
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/agogo_vpu
LANE_VIEWS   ?= $(PROJECT_ROOT)/build/vpu_lane/views

export DESIGN_NAME     = agogo_vpu
export DESIGN_NICKNAME = agogo_vpu
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The lanes are hardened: synthesis sees vpu_lane as a cell of its view.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))

export VERILOG_FILES      = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/agogo_vpu.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)
export SDC_SCAN_EN_FREE   = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
LANE_LEF      := $(LANE_VIEWS)/vpu_lane.lef
LANE_SLOW_LIB := $(LANE_VIEWS)/vpu_lane_slow.lib
LANE_FAST_LIB := $(LANE_VIEWS)/vpu_lane_fast.lib

export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_GDS  += $(LANE_VIEWS)/vpu_lane.gds
export ADDITIONAL_LIBS += $(LANE_SLOW_LIB)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# The typical libraries serve only the typical timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/vpu_lane_typical.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Lane columns at a pitch of 115.56 um (a 110.16 um lane and a 5.4 um
# channel) from x = 2.16 um, as many as half the lanes that the RTL builds
# (LANES), with 2.16 um margins; the south row from y = 2.16 um, a spine of
# 185 rows (49.95 um) and the north row above it: 263.25 um in all.
TOP_LANES   ?= $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' $(PROJECT_ROOT)/rtl/top/agogo_vpu.sv)
TOP_COLUMNS := $(shell echo $$(( ($(TOP_LANES) + 1) / 2 )))
TOP_WIDTH   := $(shell awk 'BEGIN { printf "%.2f", 4.32 + $(TOP_COLUMNS) * 115.56 - 5.4 }')
TOP_CORE_X1 := $(shell awk 'BEGIN { printf "%.2f", $(TOP_WIDTH) - 1.08 }')

export DIE_AREA  = 0 0 $(TOP_WIDTH) 263.25
export CORE_AREA = 1.08 1.08 $(TOP_CORE_X1) 262.17

export TOP_LANE_X0      = 2.16
export TOP_LANE_PITCH   = 115.56
export TOP_SOUTH_ROW_Y  = 2.16
export TOP_SPINE_HEIGHT = 49.95

export FOOTPRINT_TCL       = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/supplies.tcl

# Repair buffers on the spine's long nets can land over a lane, up to a
# lane's height (104.49 um) from the spine's rows, since the strips beside
# the lanes hold no cells. The ring and scan port buffers need no such reach,
# because place.tcl puts them in the top rows of the channels under their
# pins.
export TOP_LEGALISE_REACH     = 120
export DETAIL_PLACEMENT_ARGS  = -max_displacement {$(TOP_LEGALISE_REACH) $(TOP_LEGALISE_REACH)}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/common/parasitics.tcl
export PRE_CTS_TCL            = $(BLOCK_DIR)/cts.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree keeps its buffers off the lanes, where no row is near enough for
# legalisation. PRE_CTS_TCL builds the trunk, taps and roots and adds
# -clk_nets with the nets below them.
# Clustered by buffer load alone, a scoreboard clock gate's leaf spanned
# 116 um and its flops saw 170 ps of clock slew at TT (limit 60 ps).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Hold is repaired with this margin after the tree and again at global
# route; the post-route ECO stage (flow/common/eco.tcl) repairs a hold miss
# left on the routed, extracted database. The margin covers the
# 99.9th-percentile hold slack lost from the tree to the routed database by
# the endpoints within 30 ps of hold at FF in the make signoff of 4f0d3bf,
# 13.6 ps, but not release 1.0's 17.8 ps or c14130c's 17.3 ps: at 18 ps the
# tree's hold repair stopped at the resizer's buffer limit (3,588 hold
# buffers, over 10% of the top's cell area) with endpoints unrepaired
# (make own-hold-drift; budgets, section 1.7).
export HOLD_SLACK_MARGIN      = 14
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# Routed slew on the spine's long nets came out up to 49% above the slew
# that repair met at global route, and the timer read up to 14% more at
# global route on the pins that repair counted as met (256 ps against its
# 224 ps target). The target is 320 ps / (1.49 x 1.14) = 188 ps or less.
export SLEW_MARGIN            = 42
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/legalise.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
