# ==============================================================================
# cts_repair.tcl    Timing repair against the built clock tree
# ==============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again before repair.
# SDC_FILE is no longer set at this stage.
#
# The lane's branch delays (lane_clock_tree.tcl) go in first, since they move
# the mean arrival that the SDC's reference pins are chosen from.
if { [info commands ::lane_tree::balance] ne "" } {
  ::lane_tree::balance
}

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Supply pins of the tree and repair buffers
global_connect
