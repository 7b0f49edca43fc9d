# ==============================================================================
# config.mk    Top-level flow settings
# ==============================================================================

export DESIGN_NAME = rast_top
include $(dir $(DESIGN_CONFIG))../common.mk

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PLL_LEF) $(LANE_LEF)
export ADDITIONAL_GDS  = $(SRAM_KIT_GDS)
MACRO_SYNTH_LIBS       = $(SRAM_LIB) $(PLL_SLOW_LIB)
MACRO_SLOW_LIBS        = $(SRAM_LIB) $(PLL_SLOW_LIB) $(LANE_SLOW_LIB)
MACRO_FAST_LIBS        = $(SRAM_LIB) $(PLL_FAST_LIB) $(LANE_FAST_LIB)
MACRO_TYPICAL_LIBS     = $(SRAM_LIB) $(PLL_TYPICAL_LIB) $(LANE_VIEW_TYPICAL_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The lane is a hardened block here. Every module keeps its hierarchy, or
# synthesis merges the four broadcast registers into one set for the whole
# die. A size threshold can't be used, since the blackboxed lane has no cost.
export VERILOG_FILES           = $(TOP_RTL)
export SDC_FILE                = $(TOP_FLOW_SDC)
export CONSTRAINTS_SDC         = $(TOP_SDC)
export SYNTH_BLACKBOXES        = rast_lane
export SYNTH_MINIMUM_KEEP_SIZE =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/top_post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/top_pins.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/top_vdda.tcl
export MAX_ROUTING_LAYER   = met5
export SCAN_CHAINS         = 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The top's cells take about 7% of the core outside the macros. At a target
# density of 0.55 the placer packed the binner, dispatcher and broadcast
# registers into the band under the lane cluster, and global routing
# overflowed there (run top_route_cluster).
export PLACE_DENSITY        = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_global_place.tcl

# Timing-driven placement stopped the top with RSZ-2008 (wire step options
# empty) in its repair of the first timing iteration. The top's paths had
# +0.12 ns at placement with it, and the repair after the tree takes over.
export GPL_TIMING_DRIVEN = 0
