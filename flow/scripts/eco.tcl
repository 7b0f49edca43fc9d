# ==============================================================================
# eco.tcl    Timing and electrical repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The route stage's own result is read, since 5_route.odb is replaced by this
# stage's database before the finish stage.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block       [ord::get_db_block]
set scripts_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc read_corners { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input_$corner.spef
  }
}

proc net_terms { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc report_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 970 [format "%s, %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns)" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  # sta::max_fanout_violation_count crashes where no fanout limit is set, as
  # here, so fanout is not counted
  utl::info FLW 971 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# An ECO route can stop with DRT-1231 on a pin of a net that was not touched.
# The stopped route leaves the wires of its first passes in the database,
# shorts and all, and a new route keeps them as they are. Every net of the
# ECO is therefore cleared again with the failing pin's net, and the router
# started again.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

proc route_detailed { } {
  global block drc_report eco_nets
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { $message != "DRT-1231" || [llength $pins] == 0 } {
      error $message
    }
    foreach { match pin } $pins {
      set net [[$block findITerm $pin] getNet]
      lappend eco_nets [$net getName]
      utl::warn FLW 972 "DRT-1231 on $pin ([$net getName]), route started again"
    }
    foreach name [lsort -unique $eco_nets] {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if { $failed } {
    utl::error FLW 973 "Detailed routing still stops with DRT-1231 after three attempts"
  }

  # Markers left by the router stop the stage, since an antenna round or the
  # GDS would only carry them on
  if { ![file exists $drc_report] } {
    utl::error FLW 978 "Detailed routing wrote no report $drc_report"
  }
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if { $markers > 0 } {
    utl::error FLW 976 "Detailed routing left $markers violations, listed in $drc_report"
  }
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# eco_extract.tcl wrote the SPEF of each corner in a session of its own,
# since extraction here would move the wires that are to be kept.
read_corners

# The port budgets count from the registers' mean clock arrival, so the SDC
# is read on the extracted layout. Its set_load is only timed right once the
# SPEF is read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_corners

report_figures "Routed"
set antennas_before [check_antennas]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
source $scripts_dir/route_setup.tcl

# met5 carries the PLL's east pins at the top, one track a pin, as in
# top_route_setup.tcl
if { $::env(MAX_ROUTING_LAYER) == "met5" } {
  set_global_routing_layer_adjustment met5 0.0
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Cells and net pins before repair
set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

set terms [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set terms [$net getName] [net_terms $net]
  }
}

# The repair estimates the nets that it changes by placement. Their own
# routes would come from the global router, which has none for the routed
# nets and stops on them with RSZ-0074. Unchanged nets keep the SPEF.
est::set_parasitics_src placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
report_figures "Repaired, before routing"

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]
       || [dict get $locations $name] != [$inst getLocation] } {
    dict set changed_insts $name 1
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net whose pins changed, moved or were resized loses its old wire
set rewired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $terms $name] || [dict get $terms $name] != [net_terms $net]}]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
      set touched 1
      break
    }
  }
  if { $touched } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 974 "[dict size $changed_insts] cells new, resized or moved, $rewired nets to reroute"

# Global routing skips every net that still has its wire, so only the nets
# cleared above and the new ones are routed
set eco_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" } {
    lappend eco_nets [$net getName]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
route_detailed

# Rerouted nets can break the antenna rule again. Only what the ECO added is
# repaired, since each round costs a whole detailed route.
set antennas_after [check_antennas]
for { set round 1 } { $round <= 3 && $antennas_after > $antennas_before } { incr round } {
  repair_antennas
  route_detailed
  set antennas_after [check_antennas]
}
utl::info FLW 975 "Antenna nets: $antennas_before before the ECO, $antennas_after after"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ------------------------------------------------------------------------------
# Fill and supply pins
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source $scripts_dir/eco_keepout.tcl

if { ![design_is_routed] } {
  utl::error FLW 977 "Design has unrouted nets after the ECO"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
