# ==============================================================================
# eco_clock_source.tcl    The top's clock pass: late clk_pix tap groups fed
#                         again from an earlier node of the tree beside them
# ==============================================================================

# A pass of its own on the routed result of the fifth: it feeds each tap
# group whose latest sink stays past ECO_CLOCK_LATE at ss from an earlier
# node of the tree nearby, balances the groups again and repairs setup and
# hold round the change, as eco_last.tcl does round its repeaters.
#
# It runs none of eco.tcl's own repair. Run with eco_last.tcl first, on
# 5_8_eco.odb, the pass stopped in eco.tcl's setup repair with a
# segmentation fault (grt::GlobalRouter::addDirtyNet from
# GRouteDbCbk::instItermsDirty in a SizeUpMove), after eco.tcl's tap trims
# had removed two delay cells of the late groups by odb; eco_last.tcl
# notes the same fault in other moves. That input needs no other repair:
# setup +0.070 ns at ss, hold +0.100 ns at ff, no slew or capacitance
# violation and no router marker on its own extraction.
#
# The passes' balance only swaps delay cells, so a group whose feed runs far
# round the SRAM column stays late. On the routed top of run top_drop_count
# (5_8_eco.odb, its own extraction) 30 sinks behind clk_pix_tap_88 read
# 5.69 to 5.71 ns, and the groups of taps 103 to 110 up to 5.54 ns:
#
# - clk_pix_trunk_4_2's net ran 3,073 um round u_seg_store3 to its eight
#   feed buffers in the channel between u_seg_store2 and u_seg_store3, and
#   the fourth pass put a repeater at the detour's corner, so the feeds saw
#   the clock at 3.82 ns, where the feeds of clk_pix_trunk_4_1 and _4_3 in
#   the same channel, whose nets hop the channel's mouth on met5, see it at
#   3.15 to 3.18 ns;
# - clk_pix_tap_88, in the channel between u_seg_store0 and u_seg_store1,
#   is fed from a buffer at the column's west edge over 2,415 um of route
#   that runs under u_seg_store0 and into the channel from its east mouth
#   (0.72 ns of slew at the tap), while a feed buffer in the gap east of the
#   column, 505 um away, has the clock at 4.19 ns.
#
# Two rules, each timed in place with the pass's parasitics (routed for
# unchanged nets, placement estimates for changed ones):
#
# 1 A feed buffer below a late group whose input sees the clock 0.3 ns or
#   more after that of another feed buffer within 50 um on another net:
#   the loads of its input net within 60 um of it move onto a new buf_16
#   beside them, fed from the earlier feed's output net. Fed from the
#   earlier feed's input net, a trunk net of 1.1 mm that had hopped the
#   channel's mouth on met5, the new load rerouted that net and left its
#   far pins at 0.88 ns at ss (build of commit 711411e).
# 2 A tap whose group is still late: its input moves to the output net of
#   the feed buffer within 600 um that gives the earliest estimate (its
#   arrival and 0.5 ns a millimetre), at least 0.3 ns before the tap's
#   present input, where one of the two L-shaped ways between them clears
#   every macro and its halo.
#
# Drivers left without loads leave the tree (::ecs_disconnect_unloaded).
#
# The estimates on the routed top of run top_drop_count: the eight feeds
# from 3.82 to about 3.4 ns, the taps behind them at 4.93 to 5.15 ns before
# the balance, and no group past 5.21 ns but clk_pix_tap_88's, with setup
# +0.070 ns at ss and hold +0.100 ns at ff unchanged.

set ::ecs_late [expr {[info exists ::env(ECO_CLOCK_LATE)] ? $::env(ECO_CLOCK_LATE) : 5.40}]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ECO_INPUT names the database read and ECO_STEM the files that the pass
# writes, as in eco.tcl
foreach name {ECO_INPUT ECO_STEM} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 816 "$name is not set"
  }
}
set eco_stem $::env(ECO_STEM)
set ::eco_stem $eco_stem
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block       [ord::get_db_block]
set ::block     $block
set scripts_dir [file dirname [file normalize [info script]]]

# Each corner reads the SPEF that eco_extract.tcl wrote from the input in a
# session of its own; the SDC is read on it, and the SPEF again for its
# set_load, as in eco.tcl
proc read_corners { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_input_$corner.spef
  }
}
read_corners
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_corners

proc report_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 866 [format "%s, %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  utl::info FLW 867 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_figures "Routed"

remove_fillers
source $scripts_dir/route_setup.tcl
source $scripts_dir/tie_padding.tcl
set_dont_use $::env(DONT_USE_CELLS)
# ::band_macro_boxes and ::band_index
source $scripts_dir/band_repeaters.tcl

# Pins of every net before the pass
proc ::ecs_terms { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set terms [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set terms [$net getName] [::ecs_terms $net]
  }
}

# Masters and places of every cell before the pass
set before_masters   [dict create]
set before_locations [dict create]
foreach inst [$block getInsts] {
  dict set before_masters   [$inst getName] [[$inst getMaster] getName]
  dict set before_locations [$inst getName] [$inst getLocation]
}

# The tap that a clock pin hangs under, which eco_clock_balance.tcl reads
proc tap_of { pin } {
  set net [get_nets -quiet -of_objects $pin]
  for { set depth 0 } { $net != "" && $depth < 12 } { incr depth } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      return ""
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if { [string match *clk_pix_tap_* $cell] } {
      return $cell
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == input && lib_pin_name != GATE && lib_pin_name != SCE"]]
  }
  return ""
}
# ::ecb_latency, read below; sourcing the file balances the groups once on
# the routed parasitics, as every pass does first
source $scripts_dir/eco_clock_balance.tcl

# Nets over a slew or capacitance limit on the input's extraction, as
# eco.tcl finds them. STA drops the escapes that the database keeps in
# bracketed instance names.
proc ::ecs_violating_nets { } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violations [sta::redirect_string_end]
  set nets [dict create]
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
      utl::error FLW 870 "No net found for the violating pin $name"
    }
    dict set nets [$net getName] 1
  }
  return $nets
}
set violating_nets [::ecs_violating_nets]
utl::info FLW 870 "[dict size $violating_nets] nets over a slew or capacitance limit on the input's extraction"

# From here the nets that change are timed by placement estimates, the
# others by the SPEF (eco_estimates.tcl)
source $scripts_dir/eco_estimates.tcl

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Arrivals are read with ::ecb_latency (eco_clock_balance.tcl): clk_pix
# rising at ss with the late derate.

proc ::ecs_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register and macro clock pins below a net, through buffers and gates
proc ::ecs_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      lappend sinks [::ecs_pin $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set sinks [concat $sinks [::ecs_sinks [$output getNet]]]
      }
    }
  }
  return $sinks
}

# Latest sink below a cell's output (ns)
proc ::ecs_latest { inst } {
  set latest -1e9
  foreach pin [::ecs_sinks [[$inst findITerm X] getNet]] {
    set arrival [::ecb_latency $pin]
    if { $arrival ne "" } {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Centre of a cell (um)
proc ::ecs_xy { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::ecs_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Whether a horizontal or vertical segment clears every macro box
proc ::ecs_segment_clear { x0 y0 x1 y1 boxes } {
  set low_x  [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y  [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if { $high_x > $mx0 && $low_x < $mx1 && $high_y > $my0 && $low_y < $my1 } {
      return 0
    }
  }
  return 1
}

# Whether one of the two L-shaped ways between two points clears them
proc ::ecs_way_clear { a b boxes } {
  lassign $a ax ay
  lassign $b bx by
  if { [::ecs_segment_clear $ax $ay $bx $ay $boxes] && [::ecs_segment_clear $bx $ay $bx $by $boxes] } {
    return 1
  }
  return [expr {[::ecs_segment_clear $ax $ay $ax $by $boxes] && [::ecs_segment_clear $ax $by $bx $by $boxes]}]
}

# A driver left without loads leaves the tree with each driver up the chain
# that it leaves without loads, up to the first whose input net has other
# loads, which stays in place with its input wire and an unloaded output:
# removing it would reroute that net, a trunk net for clk_pix_trunk_4_2.
# The cells leave after the repair: removing a routed cell and its net while
# the session times its parasitics stopped OpenROAD (std::vector index out
# of range, signal 6).
set ::ecs_unloaded {}
set ::ecs_kept {}
proc ::ecs_disconnect_unloaded { inst } {
  while { $inst != "NULL" } {
    set output [[$inst findITerm X] getNet]
    if { $output != "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0) } {
      return
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if { $net == "NULL" || [$net getITermCount] > 2 || [$net getBTermCount] > 0 } {
      utl::info FLW 860 "  [$inst getName] left without loads, kept on its input net"
      lappend ::ecs_kept $inst
      return
    }
    $input disconnect
    lappend ::ecs_unloaded $inst
    utl::info FLW 860 "  [$inst getName] left without loads, removed"
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
  }
}

proc ::ecs_is_feed { inst } {
  set name  [$inst getName]
  set input [$inst findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" } {
    return 0
  }
  return [expr {[string match clk_pix_feed_* $name] || [string match clk_pix_source_* $name]
                || ([string match routed_detour_repeater* $name] && [[$input getNet] getSigType] == "CLOCK")}]
}

# ------------------------------------------------------------------------------
# Late groups fed again
# ------------------------------------------------------------------------------

set boxes [::band_macro_boxes]
sta::worst_slack_cmd max

# Rule 1: feed buffers fed late beside earlier ones
set feeds {}
foreach inst [$block getInsts] {
  if { [::ecs_is_feed $inst] } {
    lappend feeds $inst
  }
}
set done    [dict create]
set sources {}
foreach feed $feeds {
  if { [dict exists $done [$feed getName]] } {
    continue
  }
  set input   [[$feed findITerm A] getNet]
  set arrival [::ecb_latency [get_pins [$feed getName]/A]]
  if { $arrival eq "" || [::ecs_latest $feed] <= $::ecs_late } {
    continue
  }
  set earlier ""
  set earlier_arrival 1e9
  foreach other $feeds {
    if { $other == $feed || [[$other findITerm A] getNet] == $input || [[$other findITerm X] getNet] == "NULL"
         || [::ecs_distance [::ecs_xy $feed] [::ecs_xy $other]] > 50.0 } {
      continue
    }
    set other_arrival [::ecb_latency [get_pins [$other getName]/A]]
    if { $other_arrival ne "" && $other_arrival <= $arrival - 0.3 && $other_arrival < $earlier_arrival } {
      set earlier $other
      set earlier_arrival $other_arrival
    }
  }
  if { $earlier eq "" } {
    continue
  }
  set loads {}
  foreach iterm [$input getITerms] {
    if { ![$iterm isOutputSignal] && [::ecs_distance [::ecs_xy [$iterm getInst]] [::ecs_xy $feed]] <= 60.0 } {
      lappend loads [::ecs_pin $iterm]
      dict set done [[$iterm getInst] getName] 1
    }
  }
  set driver [[$input getFirstOutput] getInst]
  set source_net [[$earlier findITerm X] getNet]
  set source_arrival [::ecb_latency [get_pins [$earlier getName]/X]]
  lassign [::ecs_xy $feed] x y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
                -location [list [expr {$x + 5.0}] $y] \
                -buffer_name clk_pix_source_$::band_index -net_name clk_pix_source_net_$::band_index]
  incr ::band_index
  set buffer [sta::sta_to_db_inst $buffer]
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source_net
  lappend sources $buffer
  utl::info FLW 861 [format "%d feed buffers at (%.0f, %.0f) um, clock at %.3f ns at ss, fed from %s (%.3f ns) through %s" \
    [llength $loads] $x $y $arrival [$source_net getName] $source_arrival [$buffer getName]]
  ::ecs_disconnect_unloaded $driver
  sta::worst_slack_cmd max
}

# Rule 2: taps still late
set feeds {}
foreach inst [$block getInsts] {
  if { [::ecs_is_feed $inst] } {
    lappend feeds $inst
  }
}
set moved_taps 0
foreach tap [$block getInsts] {
  if { ![string match clk_pix_tap_* [$tap getName]] || [::ecs_latest $tap] <= $::ecs_late } {
    continue
  }
  set input   [[$tap findITerm A] getNet]
  set arrival [::ecb_latency [get_pins [$tap getName]/A]]
  set best ""
  set best_estimate 1e9
  foreach feed $feeds {
    set output [[$feed findITerm X] getNet]
    if { $output == "NULL" || $output == $input } {
      continue
    }
    set distance [::ecs_distance [::ecs_xy $feed] [::ecs_xy $tap]]
    if { $distance > 600.0 || ![::ecs_way_clear [::ecs_xy $feed] [::ecs_xy $tap] $boxes] } {
      continue
    }
    set feed_arrival [::ecb_latency [get_pins [$feed getName]/X]]
    if { $feed_arrival eq "" || $feed_arrival > $arrival - 0.3 } {
      continue
    }
    set estimate [expr {$feed_arrival + 0.5e-3 * $distance}]
    if { $estimate < $best_estimate } {
      set best $feed
      set best_estimate $estimate
      set best_distance $distance
      set best_arrival $feed_arrival
    }
  }
  if { $best eq "" } {
    utl::warn FLW 862 [format "%s: latest sink %.3f ns, no earlier feed buffer within reach" \
      [$tap getName] [::ecs_latest $tap]]
    continue
  }
  set driver [[$input getFirstOutput] getInst]
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  $tap_input connect [[$best findITerm X] getNet]
  incr moved_taps
  utl::info FLW 863 [format "%s: input at %.3f ns, fed from %s (%.3f ns at its output) %.0f um away" \
    [$tap getName] $arrival [$best getName] $best_arrival $best_distance]
  ::ecs_disconnect_unloaded $driver
  sta::worst_slack_cmd max
}
utl::info FLW 864 "[llength $sources] feed clusters and $moved_taps taps fed again, [llength $::ecs_unloaded] drivers left without loads"

# ------------------------------------------------------------------------------
# Balance and repair round the change
# ------------------------------------------------------------------------------

# The changed nets are timed by placement estimates, the others keep the
# SPEF. The groups are balanced again, setup is repaired to 0.05 ns with
# sizing alone (eco_last.tcl's options) and hold to 0.1 ns (eco.tcl's), with
# the PLL's nets and cells held as routed. The new and changed cells are
# legalised with the rest locked, the drivers left without loads leave, and
# every net whose pins changed or moved loses its wire for eco_route.tcl.
if { [llength $sources] == 0 && $moved_taps == 0 } {
  utl::error FLW 868 "No late tap group could be fed again; the pass has nothing to do"
}
global_connect
report_figures "Late groups fed again"
# The groups fed again come out early rather than late, and a group within
# 0.2 ns of the target is left as it is: the balance's own tolerance of
# 0.05 ns put a clkdlybuf4s25 delay cell ahead of clk_pix_tap_104, _106 and
# _107 on the feed nets' placement estimates, and routed, each cell took
# its net's 0.40 to 0.49 ns of slew and brought its group to 5.56 to
# 5.67 ns at ss (stage's third session), the latest of the top, with hold
# +0.020 ns at ff through one of them.
set ::ecb_tolerance {top 0.2 lane 0.012}
::ecb_run

set held {}
if { [info exists ::env(FLOORPLAN_DATA)] } {
  source $::env(FLOORPLAN_DATA)
}
if { [info exists floorplan_pll] } {
  foreach iterm [[$block findInst $floorplan_pll] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    $net setDoNotTouch 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
}
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SETUP_SLACK_MARGIN) 0.05
repair_timing_helper -setup -skip_buffering
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold

# A fifth pass whose routed result was worse than its input leaves this pass
# the input's violations: repair_design takes them, every other signal net
# held, as in eco.tcl. In the build of commit 1a7c56d the fifth pass
# buffered the one net left over its limit (u_seg_store3/u_macro/addr1[7],
# 0.804 ns at ss), and the band rule's removal of a repair buffer put two
# scan_en loads back on a net of 23 that routed at 0.790 ns.
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $violating_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
if { [dict size $violating_nets] } {
  repair_design_helper
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setDoNotTouch 0
}
report_figures "Repaired round the late groups, before routing"

# A clock cell that the pass resized or added on a long input net takes a
# diode beside its input. In the stage's first session the balance swapped
# clk_pix_delay_1028745 from buf_8 to clkbuf_4 at the end of a feed net of
# 1,318 um, and the smaller gate left the rerouted net over its met4 side
# area ratio (6,084 against 5,938) after eco_route.tcl's repair round, which
# put 11 diodes elsewhere on the net.
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clk_pix_* $name] || [$inst findITerm A] == "NULL"
       || ([dict exists $before_masters $name] && [dict get $before_masters $name] == [[$inst getMaster] getName]) } {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if { $net == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
  if { $span <= 400.0 } {
    continue
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] ${name}_eco_diode]
  [$diode findITerm DIODE] connect $net
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 869 "$diodes diodes beside resized or new clock cells on input nets over 400 um"
global_connect

# Legalisation of new and resized cells, the rest locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_masters $name]
       && [dict get $before_masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $scripts_dir/tie_padding.tcl
# The legaliser's closing check fails on a tie cell that the route stage
# legalised beside an antenna diode without its padding, as in eco.tcl
if { [catch { detailed_placement } message] } {
  if { $message != "DPL-0033" } {
    error $message
  }
  utl::warn FLW 812 "The legaliser's closing check failed; placement is checked below without padding"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Drivers left without loads leave the layout, with their output nets. A
# driver kept on its input net loses its output net, which the detailed
# router would otherwise stop on (DRT-0222, a pin that no guide visits).
foreach inst $::ecs_kept {
  set output [[$inst findITerm X] getNet]
  if { $output != "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0 } {
    [$inst findITerm X] disconnect
    odb::dbNet_destroy $output
    utl::info FLW 860 "[$inst getName] stays on its input net with no output net"
  }
}
foreach inst $::ecs_unloaded {
  set output [[$inst findITerm X] getNet]
  utl::info FLW 860 "[$inst getName] removed"
  odb::dbInst_destroy $inst
  if { $output != "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0 } {
    odb::dbNet_destroy $output
  }
}

set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_masters $name] || [dict get $before_masters $name] != [[$inst getMaster] getName]
       || [dict get $before_locations $name] != [$inst getLocation] } {
    dict set changed_insts $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $terms $name] || [dict get $terms $name] != [::ecs_terms $net]}]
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
utl::info FLW 865 "[dict size $changed_insts] cells new, resized or moved, $rewired nets to reroute"
write_db $::env(RESULTS_DIR)/${eco_stem}_unrouted.odb
