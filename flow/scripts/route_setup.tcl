# ==============================================================================
# route_setup.tcl    Padding, clock rules and layer capacities for routing
# ==============================================================================

# Tie cell padding
# The repair at global route legalises again, and conb_1 abutting some
# cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock net rules
# Antenna repair stopped on a gated clock root with GRT-0183 (heap underflow
# in the maze router) while the tree's non-default rules were on, so the
# clock nets route with the default width and spacing.
set cleared_rules 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
utl::info FLW 920 "Non-default rules cleared: $cleared_rules nets"

# Layer capacities
# The lower layers are derated harder than the stock 0.2 to leave room for
# pin access, which shortens detailed routing. Placement read the stock
# value, so these are set only here.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

# Nets named after an instance
# A SPEF node such as clk_pix_f00:12 reads as a pin of the instance
# clk_pix_f00 where a net has that name too, and the net is left without
# parasitics. The lane's clock tree names each net after its driver, and
# its extraction left 1,720 drivers partly unannotated, so such nets are
# renamed ahead of routing.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 843 "Nets renamed apart from their instances: $renamed"

# Lane repair ahead of global route
# The repair after global route times each repeater that it adds through an
# incremental global route and pin access update, some seconds a net on
# the lane, so the lane repairs on placement estimates here first, and the
# repair after global route takes only the nets that the estimates missed.
if { [$block getName] eq "rast_lane" } {
  estimate_parasitics -placement
  repair_design_helper
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  global_connect
}
