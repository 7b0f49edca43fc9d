# ==============================================================================
# eco_clock_balance.tcl    Balance the clk_pix groups again on routed parasitics
# ==============================================================================
# Sourced by eco.tcl ahead of its tap trims, on the pass's input extraction.
#
# top_clock_balance.tcl set every group's delay cells from placement
# estimates. Routed, the same tree stood elsewhere: on the routed top of
# commit 6158c17 the four lane pins read 2.60 to 2.71 ns at ss (2.92 to
# 2.95 ns at the tree-stage gate), so that their spread of 0.10 ns missed
# the 0.05 ns between lane pins, and the top's tap groups read 4.66 to
# 5.53 ns against 4.95 to 5.24 ns, the latest past the 5.5 ns cap. The long
# arms to the lanes came out faster than estimated, and a few taps slower.
#
# Each group whose middle (halfway between its earliest and latest sink, at
# ss with the late derate) stands more than its tolerance from
# TOP_CLOCK_TARGET gets its delay cells' masters swapped, nearest the group
# first, one cell at a time for the master that brings the group's middle
# nearest the target, each choice timed in place on the routed parasitics.
# A lane's group is its clk_pix pin with the lane's own insertion
# (TOP_LANE_INSERTION) added; its arm buffer may be swapped too, which
# gives the finest steps. Swaps add no cell and no net, so the routed
# parasitics of every net stay valid; the nets of swapped cells are routed
# again with the pass's other changes. A swap whose output slew passes the
# tree's guards (0.18 ns into a register, gate or macro clock pin, 0.30 ns
# into another buffer, 0.40 ns into a delay cell, at ss) is not taken.

if { ![info exists ::env(TOP_CLOCK_TARGET)] || ![info exists ::env(TOP_LANE_INSERTION)] } {
  utl::error FLW 850 "TOP_CLOCK_TARGET and TOP_LANE_INSERTION must be set for the routed clock balance"
}
set ::ecb_target    $::env(TOP_CLOCK_TARGET)
set ::ecb_lane      $::env(TOP_LANE_INSERTION)
set ::ecb_tolerance {top 0.05 lane 0.012}

# Masters that a delay cell may take, and those that a tap or arm buffer may
set ::ecb_delay_masters {
  buf_16 buf_12 clkbuf_16 buf_8 buf_6 clkbuf_8 buf_4 clkbuf_4 clkbuf_2
  clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2
  clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1
}
set ::ecb_buffer_masters {buf_16 buf_12 clkbuf_16 buf_8 clkbuf_8 buf_6}

# Late clk_pix latency of a rising edge at ss (ns), after an update
proc ::ecb_latency { pin } {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if { ![dict exists $found {clk_pix slow rise}] } {
    return ""
  }
  return [expr {[dict get $found {clk_pix slow rise}] * 1e9}]
}

# Middle of a group: {kind entry sinks}
proc ::ecb_middle { group } {
  sta::worst_slack_cmd max
  lassign $group kind entry sinks
  if { $kind eq "lane" } {
    return [expr {[::ecb_latency $entry] + $::ecb_lane}]
  }
  set low 1e9
  set high -1e9
  foreach pin $sinks {
    set value [::ecb_latency $pin]
    if { $value ne "" } {
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
  }
  return [expr {($low + $high) / 2.0}]
}

# Whether a cell's output slew at ss passes the tree's guards
proc ::ecb_slew_ok { name } {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell  [get_cells -of_objects $pin]
    set inst  [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match *__sdlclkp_* [$master getName]] } {
      set guard 0.18
    } elseif { [string match *clk_pix_delay_* [get_full_name $cell]] } {
      set guard 0.40
    } else {
      set guard 0.30
    }
    if { [get_property $pin slew_max] > $guard } {
      return 0
    }
  }
  return 1
}

# The cells that may be swapped for a group, nearest the group first: the
# delay cells ahead of its entry, then a lane's arm buffer
proc ::ecb_cells { kind entry } {
  set cells {}
  set net [get_nets -of_objects $entry]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver eq "" } {
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if { [string match *clk_pix_delay_* $cell] } {
      lappend cells [list $cell $::ecb_delay_masters]
    } elseif { $kind eq "lane" && [string match *clk_pix_lane_arm_* $cell] } {
      lappend cells [list $cell $::ecb_buffer_masters]
      break
    } else {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == input"]]
  }
  return $cells
}

# Swap one cell through its masters and keep the one that brings the
# group's middle nearest the target within the slew guards
proc ::ecb_tune { group name masters } {
  set inst [$::block findInst $name]
  set start [[$inst getMaster] getName]
  set best $start
  set best_off [expr {abs([::ecb_middle $group] - $::ecb_target)}]
  foreach short $masters {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$short]
    if { $master eq "NULL" || [$master getName] eq [[$inst getMaster] getName] } {
      continue
    }
    $inst swapMaster $master
    set off [expr {abs([::ecb_middle $group] - $::ecb_target)}]
    if { $off < $best_off - 0.002 && [::ecb_slew_ok $name] } {
      set best [$master getName]
      set best_off $off
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return [list $start $best]
}

# The balance runs inside a procedure, so that its names cannot overwrite
# eco.tcl's own: a first version at the top level replaced eco.tcl's record
# of every cell's master, and the pass then routed all 39,254 nets again.
proc ::ecb_run { } {
  # ------------------------------------------------------------------------------
  # Groups
  # ------------------------------------------------------------------------------

  sta::worst_slack_cmd max
  set ecb_sinks [dict create]
  set ecb_pins [sta::all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
      foreach term {clk0 clk1} {
        set pin [get_pins -quiet [$inst getName]/$term]
        if { $pin ne "" } {
          lappend ecb_pins $pin
        }
      }
    }
  }
  foreach pin $ecb_pins {
    if { [[sta::sta_to_db_inst [$pin instance]] getMaster] ne "NULL"
         && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
         && ![string match sky130_sram_* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]] } {
      continue
    }
    if { [::ecb_latency $pin] eq "" } {
      continue
    }
    set tap [tap_of $pin]
    if { $tap ne "" } {
      dict lappend ecb_sinks $tap $pin
    }
  }
  set ecb_groups {}
  dict for {tap pins} $ecb_sinks {
    lappend ecb_groups [list $tap [list top [get_pins $tap/A] $pins]]
  }
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq "rast_lane" } {
      lappend ecb_groups [list [$inst getName] [list lane [get_pins [$inst getName]/clk_pix] {}]]
    }
  }

  # Both masters of a pair of cells together, for the lanes, whose pins must
  # stand within 0.05 ns of each other and whose single cells step too coarsely
  proc ::ecb_tune_pair { group first second } {
    lassign $first  name_a masters_a
    lassign $second name_b masters_b
    set inst_a [$::block findInst $name_a]
    set inst_b [$::block findInst $name_b]
    set start [list [[$inst_a getMaster] getName] [[$inst_b getMaster] getName]]
    set best $start
    set best_off [expr {abs([::ecb_middle $group] - $::ecb_target)}]
    foreach short_a $masters_a {
      $inst_a swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$short_a]
      foreach short_b $masters_b {
        $inst_b swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$short_b]
        set off [expr {abs([::ecb_middle $group] - $::ecb_target)}]
        if { $off < $best_off - 0.002 && [::ecb_slew_ok $name_a] && [::ecb_slew_ok $name_b] } {
          set best [list sky130_fd_sc_hd__$short_a sky130_fd_sc_hd__$short_b]
          set best_off $off
        }
      }
    }
    $inst_a swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $inst_b swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set changes {}
    foreach name [list $name_a $name_b] from $start to $best {
      if { $from ne $to } {
        lappend changes [list $name $from $to]
      }
    }
    return $changes
  }

  # A group still early with its delay cells at their slowest takes one more
  # delay cell beside its entry pin, named as the tree's own so that the
  # checks and later passes find it. Its input net keeps the routed wire to
  # the entry's spot.
  proc ::ecb_insert { group index } {
    lassign $group kind entry
    lassign [[sta::sta_to_db_pin $entry] getAvgXY] - x y
    set dbu [$::block getDbUnitsPerMicron]
    set name clk_pix_delay_${::eco_stem}_$index
    set inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $entry] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name]
    return [get_full_name $inst]
  }

  # ------------------------------------------------------------------------------
  # Balance
  # ------------------------------------------------------------------------------

  set ecb_swaps 0
  set ecb_added 0
  set ecb_tuned 0
  set ecb_left  {}
  set ecb_before_low 1e9
  set ecb_before_high -1e9
  set ecb_after_low 1e9
  set ecb_after_high -1e9
  foreach item $ecb_groups {
    lassign $item name group
    set kind [lindex $group 0]
    set tolerance [dict get $::ecb_tolerance $kind]
    set before [::ecb_middle $group]
    set ecb_before_low  [expr {min($ecb_before_low, $before)}]
    set ecb_before_high [expr {max($ecb_before_high, $before)}]
    set after $before
    if { abs($before - $::ecb_target) > $tolerance } {
      set changes {}
      set cells [::ecb_cells $kind [lindex $group 1]]
      # A lane: its nearest delay cell with its arm buffer, and where that
      # pair steps too coarsely (the routed top of commit 6158c17 left the
      # lanes at 5.072 to 5.176 ns), a delay cell more at the lane pin, tuned
      # with the nearest old one
      if { $kind eq "lane" && [llength $cells] >= 2 } {
        set pairs [list [list [lindex $cells 0] [lindex $cells end]]]
        for { set step 0 } { $step < [llength $pairs] } { incr step } {
          set pair [lindex $pairs $step]
          if { abs([::ecb_middle $group] - $::ecb_target) <= $tolerance } {
            break
          }
          foreach change [::ecb_tune_pair $group {*}$pair] {
            lassign $change cell from to
            lappend changes "$cell [string map {sky130_fd_sc_hd__ ""} $from]>[string map {sky130_fd_sc_hd__ ""} $to]"
            incr ecb_swaps
          }
          if { [llength $pairs] == 1 && abs([::ecb_middle $group] - $::ecb_target) > $tolerance } {
            set added [::ecb_insert $group $ecb_added]
            incr ecb_added
            lappend changes "$added added"
            set cells [concat [list [list $added $::ecb_delay_masters]] $cells]
            lappend pairs [list [lindex $cells 0] [lindex $cells 1]]
          }
        }
      }
      foreach round {1 2 3} {
        set after [::ecb_middle $group]
        if { abs($after - $::ecb_target) <= $tolerance } {
          break
        }
        # Early with every cell tried: one more delay cell, once
        if { $round == 2 && $kind eq "top" && $::ecb_target - $after > $tolerance } {
          set added [::ecb_insert $group $ecb_added]
          incr ecb_added
          lappend changes "$added added"
          set cells [concat [list [list $added $::ecb_delay_masters]] $cells]
        }
        foreach entry $cells {
          lassign $entry cell masters
          lassign [::ecb_tune $group $cell $masters] from to
          if { $from ne $to } {
            lappend changes "$cell [string map {sky130_fd_sc_hd__ ""} $from]>[string map {sky130_fd_sc_hd__ ""} $to]"
            incr ecb_swaps
          }
        }
      }
      set after [::ecb_middle $group]
      incr ecb_tuned
      utl::info FLW 851 [format "%-22s %s middle %.3f -> %.3f ns: %s" $name $kind $before $after \
        [expr {[llength $changes] ? [join $changes ", "] : "no swap helps"}]]
      if { abs($after - $::ecb_target) > $tolerance } {
        lappend ecb_left $name
      }
    }
    set ecb_after_low  [expr {min($ecb_after_low, $after)}]
    set ecb_after_high [expr {max($ecb_after_high, $after)}]
  }
  utl::info FLW 852 [format "Routed clock balance: %d groups, %d outside their tolerance of target %.3f ns, %d swaps, %d delay cells added; group middles %.3f to %.3f ns before, %.3f to %.3f ns after; %d left outside: %s" \
    [llength $ecb_groups] $ecb_tuned $::ecb_target $ecb_swaps $ecb_added $ecb_before_low $ecb_before_high \
    $ecb_after_low $ecb_after_high [llength $ecb_left] [join $ecb_left " "]]
}
::ecb_run
