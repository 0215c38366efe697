# ============================================================================
# config.mk : ORFS settings of the vpu_lane partition
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/vpu_lane
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = vpu_lane
export DESIGN_NICKNAME = vpu_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))

export VERILOG_FILES      = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/vpu_lane.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)
export SDC_SCAN_EN_FREE   = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Register file macro
# ----------------------------------------------------------------------------
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The first threshold voltage gives the flops, ties, taps and clock buffers.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The register file has only a typical view, so it joins both corners and
# carries its own derate in the SDC.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The typical libraries serve only the typical timing view (power at the top).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Frozen outline 110.16 x 104.49 um (2040 sites by 379 rows): 54% of the
# core holds the first routed lane's 5,967.5 um2 of cells and banks. The
# width holds the four bank pairs.
export DIE_AREA  = 0 0 110.16 104.49
export CORE_AREA = 1.08 1.08 109.08 103.41

export FOOTPRINT_TCL       = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# M5 straps of the grid, shared with the pin placement that keeps clear of them
export LANE_M5_STRAP_OFFSET = 0.300
export LANE_M5_STRAP_PITCH  = 5.400

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/common/parasitics.tcl
export PRE_CTS_TCL            = $(BLOCK_DIR)/cts.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold is repaired with this margin after the tree and again at global
# route; the post-route ECO stage (flow/common/eco.tcl) repairs a hold miss
# left on the routed, extracted database. The margin covers the
# 99.9th-percentile hold slack lost from the tree to the routed database by
# the endpoints within 30 ps of hold at FF, at most 10.0 ps in the measured
# lanes (make own-hold-drift; budgets, section 1.7).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
