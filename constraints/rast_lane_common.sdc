# ==============================================================================
# rast_lane_common.sdc    Uncertainty, drive, load and port budgets of the lane
# ==============================================================================

# The mode's file creates the lane's one clock and sets lane_edge from
# at_mean_arrival before it sources this file.

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_load 0.010 [all_outputs]

# The timing views are written without the driver and the derates. A driver
# on the clock port would add its delay to every arc of the view, and the
# top derates the view's arcs itself.
if {![info exists ::lane_view] || !$::lane_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The specification's 0.75 ns slew limit holds at both levels, so the lane
# sets it design-wide as the top does, in place of the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Both sides of the boundary are registers. At the slow corner with the late
# derate, every register at both levels is clocked 4.8 to 5.5 ns after the
# PLL pin, so a top register runs up to 0.7 ns late or early against the
# lane's registers. The lanes stand in a 2 x 2 cluster: the records reach
# each lane from a broadcast register set beside its record pins, but the
# south row's pixels and every pix_ready and credit go round the cluster to
# the packer and the dispatcher, about 3.8 mm of route (3.0 ns of top wire).
#
#   records in   0.7 late launch   + 0.7 clock to output + 1.8 top wire  = 3.2 ns
#   pix_ready in 0.7 late launch   + 0.7 clock to output + 3.0 top wire  = 4.4 ns
#   outputs      0.7 early capture + 3.0 top wire        + 0.3 setup     = 4.0 ns
#   reset in     0.7 late launch   + 0.7 clock to output + 3.6 top route = 5.0 ns
#
# The lane keeps 11.111 - 0.33 - 3.2 = 7.58 ns from a record pin to its
# register, 6.38 ns from pix_ready, and 6.78 ns from a register to an
# output pin. Hold is judged at the fast corner, where the window shrinks
# with the tree to about 0.35 ns and a register's clock to output covers it,
# so the minimum delays are 0. The scan chains cross the boundary register
# to register too, and take the record and output budgets in every mode, as
# does lane_index, which the top ties to the lane's number.

set record_inputs  [get_ports {rec_valid rec_data* scan_in* lane_index*}]
set ready_inputs   [get_ports pix_ready]
set record_outputs [get_ports {rec_seg_credit rec_end_credit pix_valid pix_data* scan_out*}]
set reset_inputs   [get_ports rst_n]

set_input_delay  {*}$lane_edge -max 3.2 $record_inputs
set_input_delay  {*}$lane_edge -min 0.0 $record_inputs
set_input_delay  {*}$lane_edge -max 4.4 $ready_inputs
set_input_delay  {*}$lane_edge -min 0.0 $ready_inputs
set_output_delay {*}$lane_edge -max 4.0 $record_outputs
set_output_delay {*}$lane_edge -min 0.0 $record_outputs
set_input_delay  {*}$lane_edge -max 5.0 $reset_inputs
set_input_delay  {*}$lane_edge -min 0.0 $reset_inputs
