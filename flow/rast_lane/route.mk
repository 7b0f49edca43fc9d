# ==============================================================================
# route.mk    Lane settings from the clock tree to GDS
# ==============================================================================

# The lane's stages up to placement stamp config.mk, so the settings of the
# clock tree and later stages stand in this file, which those stages take
# as their DESIGN_CONFIG, and a change here reruns nothing before the tree.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# clkbuf_16 roots each net and clkbuf_4 to clkbuf_16 build the branches.
# Leaf buffers take up to 24 registers within 80 um, and the 161 clock gates
# are clustered 12 to a leaf within 150 um. Against 16 registers within
# 60 um and the default four gates within 50 um, the latest branch mean at
# the slow corner fell from 3.95 to 3.71 ns. Sixteen gates within 250 um
# gave 3.74 ns. lane_clock_tree.tcl adds -clk_nets, and its leaf split and
# branch balance run from cts_repair.tcl ahead of timing repair. No wide
# rule is asked for, since route_setup.tcl clears the tree's rules before
# global route.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf sky130_fd_sc_hd__clkbuf_16 \
                  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
                  -sink_clustering_size  24 -sink_clustering_max_diameter  80 \
                  -macro_clustering_size 12 -macro_clustering_max_diameter 150
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/lane_clock_tree.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/antenna_repair.tcl

# The flow's own antenna pass has no ratio margin, so the lane repairs in
# antenna_repair.tcl instead.
export SKIP_ANTENNA_REPAIR = 1

# The repair here runs before the antenna diodes load their nets, and the
# extracted parasitics come out heavier. Without margins, run
# lane_first_route ended with seven pins over the slew limit (by up to
# 0.04 ns) and one over the capacitance limit, on a u_decide net that
# carries two diodes.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 30

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The rows get the platform's filler cells and no metal density fill, whose
# shapes the stock flow streams to the wrong GDS layers.
export USE_FILL = 0
