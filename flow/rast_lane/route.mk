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

# lane_clock_tree.tcl builds the whole tree by script, four cells from the
# pin to every register, and hands the builder only the root's net, which
# it leaves alone since a clock buffer drives it. cts_repair.tcl reports the
# tree by sink group ahead of timing repair.
export CTS_ARGS = -root_buf sky130_fd_sc_hd__clkbuf_16 \
                  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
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
# extracted parasitics come out heavier than its estimates; the lane has no
# ECO stage. The lane repairs against the 0.75 ns slew limit of its
# constraints with a margin of 30% (a target of 0.525 ns), and against the
# capacitance limits with 30%. On the placed lane at ss, 1,332 pins stand
# over 0.525 ns by placement estimates, against 24,058 over the 0.375 ns of
# the top's 50%, which the repair after global route could not work
# through in reasonable time.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 30

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The rows get the platform's filler cells and no metal density fill, whose
# shapes the stock flow streams to the wrong GDS layers.
export USE_FILL = 0
