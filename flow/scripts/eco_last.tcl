# ==============================================================================
# eco_last.tcl    The top's last ECO pass, with repeaters round a macro for
#                 nets that the pass leaves over a limit
# ==============================================================================

# Runs eco.tcl, then takes each net still over a slew or capacitance limit
# whose driver and a load stand on opposite sides of a macro, both within
# the macro's span, and puts a chain of buf_8 repeaters on the shorter way
# round the macro's nearer ends to that load (band_repeaters.tcl), at most
# 400 um apart. eco.tcl's own detours serve only loads that are macro pins.
#
# In run top_eco4_pass the last pass left one pin over its slew limit:
# u_dispatch/u_wind/wire2535/A at 0.859 ns against 0.75 ns at ss, on net
# disp_bd_rdata1[11]. Its driver, _734_ (nand2_8, the largest nand2) stands
# in the channel between the SRAM rows at (2679.5, 1142.4) um and the load
# at (2679.0, 1577.6) um north of u_seg_store2, whose macro spans x 2379.1
# to 3062.2 um, so the route runs round the macro's west end on met1 to
# met3 (x down to 2339.8 um) for some 1,100 um. Placement estimates draw
# the net straight across the macro, so repair_design leaves it, and the
# driver cannot be sized further (FLW 819).
#
# Only this pass sources the file (make's top-eco4), so the earlier passes
# stay as they were built; the new cells are legalised alone and the nets
# that they cut lose their wires for eco_route.tcl.

# Setup repair runs without pin swaps and without rebuffering here. The
# fourth pass's repair_timing of run top_capture_route stopped with a
# segmentation fault in the incremental global route of a pin swap
# (rsz::SwapPinsMove, grt::GlobalRouter::addDirtyNet; OpenROAD issue 10031
# reports the same move crashing), and again without pin swaps in a
# rebuffer (rsz::Rebuffer, GlobalRouter::getPinGridPositions). Both stops
# were in the incremental global route that repair_timing starts where the
# design reads as routed, which eco_estimates.tcl now keeps out of every ECO
# session. Sizing remains, which the last passes' few paths need.
#
# Nor does it clone gates here. In run top_drop_count the fourth pass's
# repair cloned 4 gates, and band_repeater_2569496's net, left with 8 of its
# 13 loads, rerouted from 631 to 1,284 um: u_bcast0/out_valid read -0.125
# and -0.037 ns at ss routed in two tries against +0.150 ns estimated, on
# an input at +0.002 ns.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(ECO_SKIP_BUFFERING) 1
source [file join [file dirname [file normalize [info script]]] eco.tcl]

# Crossing repeaters for the load pins of the given nets; returns the new
# instances
proc crossing_repeaters { names } {
  set block [ord::get_db_block]
  set boxes [::band_macro_boxes]
  set added {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    lassign [::band_point $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [::band_point $iterm] px py
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {$bx0 - 10.0}]
        set y0 [expr {$by0 - 10.0}]
        set x1 [expr {$bx1 + 10.0}]
        set y1 [expr {$by1 + 10.0}]
        set across_y [expr {(($dy < $by0 && $py > $by1) || ($py < $by0 && $dy > $by1))
                            && $dx > $bx0 && $dx < $bx1 && $px > $bx0 && $px < $bx1}]
        set across_x [expr {(($dx < $bx0 && $px > $bx1) || ($px < $bx0 && $dx > $bx1))
                            && $dy > $by0 && $dy < $by1 && $py > $by0 && $py < $by1}]
        if { $across_y } {
          set ways [list [list [list $dx $dy] [list $x0 $dy] [list $x0 $py] [list $px $py]] \
                         [list [list $dx $dy] [list $x1 $dy] [list $x1 $py] [list $px $py]]]
        } elseif { $across_x } {
          set ways [list [list [list $dx $dy] [list $dx $y0] [list $px $y0] [list $px $py]] \
                         [list [list $dx $dy] [list $dx $y1] [list $px $y1] [list $px $py]]]
        } else {
          continue
        }
        set path [lindex $ways 0]
        if { [::trunk_length [lindex $ways 1]] < [::trunk_length $path] } {
          set path [lindex $ways 1]
        }
        set length [::trunk_length $path]
        if { $length <= 400.0 } {
          continue
        }
        set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set chain [::band_chain [list $pin] $path $boxes crossing_repeater]
        set added [concat $added $chain]
        utl::info FLW 835 [format "%s: driver %s across %s, %d repeaters over %.0f um" \
          [get_full_name $pin] [[$driver getInst] getName] [::band_macro_name $box] [llength $chain] $length]
        break
      }
    }
  }
  return $added
}

# Name of the macro whose box this is
proc ::band_macro_name { box } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set bbox [$inst getBBox]
      if { [list [::band_um [$bbox xMin]] [::band_um [$bbox yMin]] [::band_um [$bbox xMax]] [::band_um [$bbox yMax]]] == $box } {
        return [$inst getName]
      }
    }
  }
  return "a macro"
}

# Routed graph of a net's wire: points {x y} in database units, each with
# its neighbours and the Manhattan length to them. Vias join the points of
# one place, so the layers are not kept.
proc wire_graph { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set links [dict create]
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
         || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
      set last {}
      continue
    }
    if { $op == $::odb::dbWireDecoder_POINT } {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if { ![dict exists $links $point] } {
      dict set links $point {}
    }
    if { $last != {} && $last != $point } {
      set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      dict lappend links $point [list $last $length]
      dict lappend links $last [list $point $length]
    }
    set last $point
  }
  return $links
}

# The graph's point nearest a pin
proc wire_nearest { links iterm } {
  lassign [$iterm getAvgXY] - x y
  set best {}
  set best_length 0
  foreach point [dict keys $links] {
    set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if { $best == {} || $length < $best_length } {
      set best $point
      set best_length $length
    }
  }
  return $best
}

# Shortest ways over the graph from one point: dict point -> {length previous}
proc wire_paths { links from } {
  set done [dict create]
  set open [dict create $from [list 0 {}]]
  while { [dict size $open] > 0 } {
    set point {}
    dict for {candidate entry} $open {
      if { $point == {} || [lindex $entry 0] < [lindex [dict get $open $point] 0] } {
        set point $candidate
      }
    }
    set entry [dict get $open $point]
    dict unset open $point
    dict set done $point $entry
    foreach link [dict get $links $point] {
      lassign $link next length
      if { [dict exists $done $next] } {
        continue
      }
      set total [expr {[lindex $entry 0] + $length}]
      if { ![dict exists $open $next] || $total < [lindex [dict get $open $next] 0] } {
        dict set open $next [list $total $point]
      }
    }
  }
  return $done
}

# A repeater's place, moved off the macros' boxes; a move off one box can
# land on its neighbour, so the clearing repeats, as in ::band_chain
proc clear_stop { stop boxes } {
  for {set round 0} {$round < 4} {incr round} {
    set cleared [::trunk_clear_of $stop $boxes]
    if { $cleared == $stop } {
      break
    }
    set stop $cleared
  }
  return $stop
}

# Nets routed far round their straight way
# A net whose routed wire runs more than 1.8 times its pins' half perimeter
# was taken round a macro or a congested place, while the pass's repair
# judged it by a straight estimate, so that it stays over its slew limit.
# In run top_drop_count the fourth pass left 16 such pins: the eight feed
# repeaters of clk_pix_trunk_4_2, whose net ran 3,073 um round u_seg_store3
# into the channel between u_seg_store2 and u_seg_store3 from its east end
# for 1,101 um of half perimeter (1.05 ns at ss against 0.75 ns), two reset
# tree nets and four data nets to the SRAMs' capture logic (1,877 to
# 2,352 um routed for 525 to 701 um), each driver a buf_16 already. Each
# such net takes a chain of repeaters along its routed way to its farthest
# load, with the loads within 200 um of that one, in as many equal steps
# as 1,100 um a step needs, buf_8, or on a clock net as many as 1,600 um a
# step needs, buf_16, as the tree's trunk. The repeaters then stand on the
# way that the router found, and each step is routed on its own. Each
# repeater on a clock net delays its taps: two on clk_pix_trunk_4_2's net
# took its taps' middles from up to 5.699 ns to 5.878 ns at ss.
proc routed_detour_repeaters { names } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [::band_macro_boxes]
  set added {}
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
      if { $iterm != $driver && [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set links [wire_graph [$net getWire]]
    set routed 0.0
    dict for {point point_links} $links {
      foreach link $point_links {
        set routed [expr {$routed + [lindex $link 1]}]
      }
    }
    set routed [expr {$routed / 2.0 / $dbu}]
    if { $routed <= 1.8 * $perimeter || $routed <= 800.0 } {
      continue
    }
    set start [wire_nearest $links $driver]
    set paths [wire_paths $links $start]
    set far {}
    set far_length -1
    foreach iterm $loads {
      set point [wire_nearest $links $iterm]
      if { [dict exists $paths $point] && [lindex [dict get $paths $point] 0] > $far_length } {
        set far $iterm
        set far_point $point
        set far_length [lindex [dict get $paths $point] 0]
      }
    }
    if { $far == {} } {
      utl::warn FLW 844 "$name: no routed way from its driver to a load; left as it is"
      continue
    }
    set length [expr {$far_length / double($dbu)}]
    set clock [expr {[$net getSigType] == "CLOCK"}]
    set steps [expr {int(ceil($length / ($clock ? 1600.0 : 1100.0)))}]
    if { $steps < 2 } {
      continue
    }
    # The way from the driver to the far load (um)
    set way {}
    set point $far_point
    while { $point != {} } {
      set way [linsert $way 0 [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]]
      set point [lindex [dict get $paths $point] 1]
    }
    set stops [lrange [::trunk_walk $way [expr {$length / $steps}]] 1 [expr {$steps - 1}]]
    lassign [$far getAvgXY] - fx fy
    set members {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      if { abs($x - $fx) + abs($y - $fy) <= 200.0 * $dbu } {
        set inst [$iterm getInst]
        lappend members [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set master [expr {$clock ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    set downstream $members
    set chain {}
    foreach stop [lreverse $stops] {
      set stop [clear_stop $stop $boxes]
      set buffer [insert_buffer -buffer_cell $master -load_pins $downstream -location $stop \
                    -buffer_name routed_detour_repeater_$::band_index -net_name routed_detour_net_$::band_index]
      incr ::band_index
      lappend chain [sta::sta_to_db_inst $buffer]
      set downstream [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set added [concat $added $chain]
    incr count
    utl::info FLW 845 [format "%s: routed %.0f um for %.0f um of half perimeter, %d of %d loads through %d %s over %.0f um" \
      $name $routed $perimeter [llength $members] [llength $loads] [llength $chain] \
      [string map {sky130_fd_sc_hd__ {}} $master] $length]
  }
  utl::info FLW 846 "$count nets routed round their straight way, [llength $added] repeaters"
  return $added
}

# Lane outputs over or near a limit
# A lane's output pin drives the top's net through the lane's own output
# cell, which the top cannot size. In run top_drop_count the fourth pass's
# reroutes left u_lane1/pix_data[0] and its eight loads at 0.7502 ns
# against 0.75 ns at ss, on 181 um of wire, a net within its limit on the
# pass's input. Such a net, and every lane output over 95% of a limit on
# this pass's timing, takes a buf_8 beside the lane's pin, clear of the
# lane, which takes all its loads.
proc lane_output_nets { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "rast_lane" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "SIGNAL"
           && [limit_ratio [get_nets [$net getName]]] > 0.95 } {
        lappend names [$net getName]
      }
    }
  }
  return $names
}
proc lane_output_buffers { names } {
  set block [ord::get_db_block]
  set boxes [::band_macro_boxes]
  set added {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] != "rast_lane" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm != $driver && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set stop [clear_stop [::band_point $driver] $boxes]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location $stop \
                  -buffer_name lane_output_buffer_$::band_index -net_name lane_output_net_$::band_index]
    incr ::band_index
    lappend added [sta::sta_to_db_inst $buffer]
    utl::info FLW 847 [format "%s: %s/%s takes a buf_8 for %d loads at (%.1f, %.1f) um" \
      $name [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $loads] {*}$stop]
  }
  return $added
}

# Legalisation of the cells named in the dict given, every other placed cell
# locked, with the padding of eco.tcl's own legalisation
proc legalise_only { moving } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $::scripts_dir/tie_padding.tcl
  if { [catch { detailed_placement } message] } {
    if { $message != "DPL-0033" } {
      error $message
    }
    utl::warn FLW 837 "The legaliser's closing check failed; placement is checked below without padding"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

set left_nets [find_violating_nets]
set crossing  [crossing_repeaters [dict keys $left_nets]]
utl::info FLW 836 "[dict size $left_nets] nets over a limit after the pass, [llength $crossing] repeaters across macros"
# Nets that the crossing repeaters took are left to them
set crossed [dict create]
foreach inst $crossing {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set crossed [[$iterm getNet] getName] 1
    }
  }
}
set rest {}
foreach name [dict keys $left_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" || [dict exists $crossed $name] } {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if { [string match crossing_repeater* [[$iterm getInst] getName]] } {
      set touched 1
    }
  }
  if { !$touched } {
    lappend rest $name
  }
}
set detour [routed_detour_repeaters $rest]
set lane_nets [dict create]
foreach name [concat $rest [lane_output_nets]] {
  dict set lane_nets $name 1
}
set crossing [concat $crossing $detour [lane_output_buffers [dict keys $lane_nets]]]

if { [llength $crossing] > 0 } {
  global_connect
  # Only the new repeaters move
  set new_insts [dict create]
  foreach inst $crossing {
    dict set new_insts [$inst getName] 1
  }
  legalise_only $new_insts

  # The nets that the repeaters cut lose their wires
  set rewired 0
  foreach inst $crossing {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  utl::info FLW 838 "[llength $crossing] crossing repeaters placed, $rewired more nets to reroute"
  report_figures "Crossing repeaters, before routing"

  # Timing round the new repeaters
  # The repeaters move clock edges and data arrivals after the pass's own
  # balance and repair. In run top_drop_count the repeaters on
  # clk_pix_trunk_4_2's net brought its eight feeds' taps earlier, and the
  # fourth pass's routed result read setup -0.029 ns at ss and hold
  # -0.060 ns at ff, against +0.002 and +0.100 ns on its input. Where a
  # clock net took repeaters, the groups are balanced again; then setup and
  # hold are repaired with the pass's options, and the nets
  # over a limit get repair_design, as in eco.tcl. The new and changed cells
  # are legalised with the rest locked, and every net whose pins changed or
  # moved since the pass began loses its wire.
  set before_masters   [dict create]
  set before_locations [dict create]
  foreach inst [$block getInsts] {
    dict set before_masters   [$inst getName] [[$inst getMaster] getName]
    dict set before_locations [$inst getName] [$inst getLocation]
  }
  set clock_repeaters 0
  foreach inst $detour {
    if { [[[$inst findITerm A] getNet] getSigType] == "CLOCK" } {
      incr clock_repeaters
    }
  }
  if { $clock_repeaters > 0 } {
    source $scripts_dir/eco_clock_balance.tcl
  }
  # Setup is repaired here to a margin of 0.05 ns, not the pass's 0.3 ns,
  # so that the round changes only paths that the repeaters made short: at
  # 0.3 ns it changed 68 cells and rerouted 85 nets (14 and 14 at 0.05 ns),
  # each such net timed by an estimate until it is routed.
  set ::env(SETUP_SLACK_MARGIN) 0.05
  repair_timing_helper -setup {*}$setup_options
  repair_timing_helper -hold
  set late_nets [find_violating_nets]
  if { [dict size $late_nets] > 0 } {
    repair_nets $late_nets
  }
  global_connect
  set moving [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_masters $name] || [dict get $before_masters $name] != [[$inst getMaster] getName] } {
      dict set moving $name 1
    }
  }
  legalise_only $moving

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
  utl::info FLW 848 "[dict size $changed_insts] cells new, resized or moved round the repeaters, $rewired more nets to reroute"
  report_figures "Repaired round the repeaters, before routing"
  write_db $::env(RESULTS_DIR)/${eco_stem}_unrouted.odb
}
