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

# The route session compares its antenna count with this one
odb::dbIntProperty_create $block eco_antennas_before [check_antennas]

# Nets with slew or capacitance violations
# STA drops the escapes that the database keeps in bracketed instance names,
# while port and cell pin names carry none.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]

set violating_nets [dict create]
foreach line [split $violations "\n"] {
  if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line match name] } {
    continue
  }
  set net   NULL
  set inst  [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  set bterm [$block findBTerm $name]
  if { [string first / $name] >= 0 && $inst != "NULL" } {
    set iterm [$inst findITerm [file tail $name]]
    if { $iterm != "NULL" } {
      set net [$iterm getNet]
    }
  } elseif { $bterm != "NULL" } {
    set net [$bterm getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 979 "No net found for the violating pin $name"
  }
  dict set violating_nets [$net getName] 1
}
utl::info FLW 978 "[dict size $violating_nets] nets with slew or capacitance violations"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
source $scripts_dir/route_setup.tcl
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

# repair_design works only on the violating nets. Left free, its margins
# resized 4,282 cells on nets that met their limits, and legalising them
# rerouted 29% of the nets.
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![$net isDoNotTouch]
       && ![dict exists $violating_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}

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
# Wires of changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed, moved or were resized loses its old wire, and
# eco_route.tcl routes the nets left without one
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

write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
