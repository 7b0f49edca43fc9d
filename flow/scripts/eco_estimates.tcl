# ==============================================================================
# eco_estimates.tcl    Placement estimates for the nets that an ECO changes
# ==============================================================================

# An ECO session times the nets that it changes by placement estimates and
# the others by the routed SPEF. Their own routes would come from the global
# router, which has none for the routed nets and stops on them with RSZ-0074.
#
# OpenROAD's repair_timing (26Q2) sets the parasitics source to
# detailed_routing whenever design_is_routed finds every signal net with a
# wire, and then follows each change by an incremental global route. No
# global route runs in an ECO session, so the router holds no entry for the
# nets of the first cell that the repair resizes, and OpenROAD stops with a
# segmentation fault in grt::GlobalRouter::addDirtyNet, called from
# GRouteDbCbk::instItermsDirty on dbInst::swapMaster (a rebuffer stops in
# GlobalRouter::getPinGridPositions the same way). A pass that adds a cell
# ahead of its repair leaves that cell's nets without a wire, so the design
# reads as unrouted and the placement source stands; a pass that adds none,
# as the top's fourth pass on the third pass's result of run
# make_signoff_clean, stopped on its first resize.
#
# Within an ECO session design_is_routed therefore answers 0, which
# repair_timing alone reads, so that the placement source set here stands
# for every repair in the session. The session writes its database and ends;
# the routing sessions that follow do not source this file.
est::set_parasitics_src placement
if { [info commands ::eco_tool_design_is_routed] == "" } {
  rename ::design_is_routed ::eco_tool_design_is_routed
  proc ::design_is_routed { args } {
    return 0
  }
  utl::info FLW 849 "ECO session: the nets that repair changes are timed by placement estimates"
}
