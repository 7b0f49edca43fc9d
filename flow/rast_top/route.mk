# ==============================================================================
# route.mk    Top settings from the clock tree to GDS
# ==============================================================================

# The top's stages up to placement stamp config.mk, so the settings of the
# later stages stand here and a change reruns nothing before the tree.
include $(dir $(DESIGN_CONFIG))config.mk

# From the tree on, the top runs alone, the lane being finished before it
# (top-cts reads the lane's views), so its stages take twelve of the
# machine's fifteen cores. The count is fixed, so that the runs repeat.
export NUM_CORES = 12

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------

# Placement timed the lane by its abstract from the lane's tree. From the
# tree on, the top reads the views written from the routed lane, whose LEF
# the lane-views stage holds equal to the one placed.
MACRO_SLOW_LIBS    = $(SRAM_LIB) $(PLL_SLOW_LIB) $(LANE_VIEW_SLOW_LIB)
MACRO_FAST_LIBS    = $(SRAM_LIB) $(PLL_FAST_LIB) $(LANE_VIEW_FAST_LIB)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# top_clock_trunk.tcl places and fixes the clk_pix trunk, its feeds and taps,
# puts the leaf buffers and cloned clock gates beside their registers, and
# hands the tree builder only pclk behind its mux. clkbuf_16 drives the
# root of that tree and clkbuf_4 to clkbuf_16 build it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -root_buf sky130_fd_sc_hd__clkbuf_16 \
                  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/top_clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_balance.tcl

# top_clock_balance.tcl adds the lanes' own tree to each lane pin's arrival,
# lifts the whole tree with a root delay towards TOP_CLOCK_TARGET at ss,
# and brings every group's middle to it (or to the latest group's middle,
# where that is later). From the routed lane's pin with its slow SPEF, the
# lane's 9,033 flops are clocked 2.059 to 2.320 ns later with the late
# derate, 2.190 ns in the middle (lane of commit 6760914), and 2.032 to
# 2.293 ns at the top with the slew that the lane pin sees there (run
# top_gate_cluster), 2.17 ns in the middle. The target is 0.03 ns below the
# middle of the tree-stage window of 4.9 to 5.3 ns: the check, in a session
# of the slow corner alone, read the top's latest registers 0.075 ns and
# its earliest 0.027 ns later than this balance did (run top_gate_cluster).
export TOP_LANE_INSERTION = 2.17
export TOP_CLOCK_TARGET   = 5.07

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/top_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Every gcell left over after 30 iterations lies in the column that straddles
# the PLL's east edge, where the macro covers most of the gcell and the
# model counts one track for two pins 3.4 um apart on met4. The detailed
# router reaches each pin through its own via to met5, so the stage goes on
# and the router's result is judged instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                           -allow_congestion

# The repair after global route worked through 4,000 of 44,000 pins in ten
# minutes at the top, so it is skipped. The repair after the tree stands,
# and what the routed top misses is left to the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1

# The metrics report after global route sat for over ten minutes in its
# register-to-register report_checks, as with a clock selected by a mux
# ahead of its reference pin; the stages report through the own scripts.
export SKIP_REPORT_METRICS = 1

# At a top, diodes on long nets broke the slew limit at a margin of 30.
export SLEW_MARGIN = 50
export CAP_MARGIN  = 30

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

export USE_FILL = 0

# The lanes come from their own GDS. The PLL is the analog team's black box
# and has no layout here.
export ADDITIONAL_GDS  = $(SRAM_KIT_GDS) $(LANE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = disp_pll
