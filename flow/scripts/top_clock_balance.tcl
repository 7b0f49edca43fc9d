# ==============================================================================
# top_clock_balance.tcl    Delay the clk_pix taps and the pclk tree
# ==============================================================================

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

# Delay of each cell at ss and at ff with 0.45 ns of slew at its input and
# a buf_16 input as its load (ns, from the Liberty tables). Listed for a
# light load, clkbuf_1 at 0.14 ns added 0.38 ns ahead of a tap (trial on
# the placement of run top_gate_branch), and it is no longer used.
set ::balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 {1.14 0.42}
  sky130_fd_sc_hd__clkdlybuf4s25_2 {0.72 0.24}
  sky130_fd_sc_hd__clkdlybuf4s18_2 {0.56 0.20}
  sky130_fd_sc_hd__clkbuf_2        {0.43 0.15}
}

# The cell that comes nearest what is missing, where it brings the group
# more than 0.03 ns nearer. Between the taps, buf_16 (0.31 ns at ss) fills
# the smallest gaps as well. Chains of up to three cells whose delays add
# up nearest to what is missing left the lanes 0.15 ns short against
# 0.09 ns with one cell at a time (trial on the placement of commit
# cf3348b), as a chained cell's delay is smaller than listed.
proc ::balance_pick {missing} {
  set best ""
  set best_off [expr {$missing - 0.03}]
  foreach {cell delays} [concat $::balance_cells {sky130_fd_sc_hd__buf_16 {0.31 0.07}}] {
    set off [expr {abs($missing - [lindex $delays 0])}]
    if { $off < $best_off } {
      set best $cell
      set best_off $off
    }
  }
  return $best
}

# Delay cells go between an entry pin and its driver, beside the pin
proc ::balance_insert {entry cell name} {
  lassign [[sta::sta_to_db_pin $entry] getAvgXY] - x y
  set location [list [expr {$x / double($::balance_dbu)}] [expr {$y / double($::balance_dbu)}]]
  insert_buffer -buffer_cell $cell -load_pins [list $entry] -location $location \
    -buffer_name $name -net_name $name
}
set ::balance_dbu $dbu

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each tap of top_clock_trunk.tcl and the lane pin at the lane trunk's end
# start a group. A group's sinks are the register and macro clock pins below its
# entry through buffers and clock gates.
proc ::balance_sinks {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set db     [sta::sta_to_db_inst $cell]
    if { [string match *__sdlclkp_* $master] } {
      if { [get_property $pin lib_pin_name] == "CLK" } {
        set found [concat $found [::balance_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]]
      }
    } elseif { [[$db getMaster] isBlock] || [[$db getMaster] isSequential] } {
      lappend found $pin
    } else {
      # The tree builder's dummy loads drive nothing
      set driven 0
      foreach iterm [$db getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          incr driven
        }
      }
      if { $driven == 1 } {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set found  [concat $found [::balance_sinks [get_nets -of_objects $output]]]
      }
    }
  }
  return $found
}

set groups {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *buf*" *clk_pix_tap_*] {
  set entry [get_pins -of_objects $cell -filter "direction == input"]
  set net   [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  lappend groups [list [get_full_name $cell] $entry [::balance_sinks $net]]
}
set arms 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *] -filter "lib_pin_name == clk_pix"] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { [string match *clk_pix_lane_arm_* [get_full_name $driver]] } {
    lappend groups [list [get_full_name $pin] $pin [list $pin]]
    incr arms
  }
}
if { $arms != 4 } {
  utl::error FLW 944 "$arms lane clock pins hang on the lane arms, not 4"
}

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------

# The lanes' own tree counts on top of each lane pin's arrival
# (TOP_LANE_INSERTION, the lane flops' mean late arrival at ss)
if { ![info exists ::env(TOP_LANE_INSERTION)] } {
  utl::error FLW 949 "TOP_LANE_INSERTION is not set"
}
set lane_insertion $::env(TOP_LANE_INSERTION)

# Late clk_pix latency of a rising edge at the slow corner (ns)
proc ::balance_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  if { ![dict exists $found {clk_pix slow rise}] } {
    return ""
  }
  return [expr {[dict get $found {clk_pix slow rise}] * 1e9}]
}

proc ::balance_ranges {groups lane_insertion} {
  sta::worst_slack_cmd max
  set ranges {}
  foreach group $groups {
    lassign $group name entry sinks
    set low  1e9
    set high -1e9
    foreach pin $sinks {
      set cell [get_cells -of_objects $pin]
      set latency [::balance_latency $pin]
      if { $latency == "" } {
        continue
      }
      if { [get_property $cell ref_name] == "rast_lane" } {
        set latency [expr {$latency + $lane_insertion}]
      }
      set low  [expr {min($low, $latency)}]
      set high [expr {max($high, $latency)}]
    }
    if { $high < $low } {
      utl::error FLW 945 "clk_pix reaches no sink of $name"
    }
    dict set ranges $name [list $low $high]
  }
  return $ranges
}

# ------------------------------------------------------------------------------
# clk_pix taps
# ------------------------------------------------------------------------------

# After the root delay, every group's middle, each lane's flops included,
# is brought to the target: delay cells first, each the one nearest what
# is missing, then finer steps by making the group's driver smaller (the
# tap, or the arm of a lane), a size at a time, while the slew that it
# gives stays within its guard at ss: 0.18 ns where it drives clock pins
# of gates or macros, as in the lane's tree, 0.30 ns where it drives only
# buffers and 0.40 ns where it drives only delay cells of this balance,
# which sharpen the edge again, judged on what it drives at the time: a
# lane's arm, held by the lane pin's guard, drives a delay cell once one
# is in (with the guard of the lane pin kept, the lanes stayed 0.1 ns
# short in run top_gate_pclk, and with 0.30 ns one of four did).
# A group that overshoots takes its driver a size back. The ladder of
# drivers runs through buf_12, buf_8 and buf_6 between the clkbuf sizes,
# since a step from clkbuf_16 to clkbuf_8 moved a tap by 0.1 to 0.2 ns and
# was taken back. The smallest delay cell adds about 0.3 ns at ss, which
# alone left groups up to 0.38 ns late or early (trial on the placement of
# run top_gate_branch); with single-drive swaps of the last delay cell as
# the finest step, taps stayed up to 0.16 ns early (run top_gate_arms), so
# the finest steps now choose the masters of a group's last two delay
# cells together (below). Each lane pin is held within 8 ps of its
# target, since the lanes' own spread leaves them little of the window.
set ::balance_ladder {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
                      sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkbuf_8
                      sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set tolerance 0.03
set lane_tolerance 0.008

# The cell that each group sizes
set drivers {}
foreach group $groups {
  lassign $group name entry
  set cell [get_cells -quiet $name]
  if { $cell eq "" } {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $entry] -filter "direction == output"]]
  }
  dict set drivers $name [sta::sta_to_db_inst $cell]
}

# Whether the slew that a driver gives is over its guard, which follows
# what it drives now: a lane's arm that drove the lane pin drives a delay
# cell once one stands between them
proc ::balance_over {inst} {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 0.0
  set guard 0.40
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match *__sdlclkp_* [$master getName]] } {
      set guard 0.18
    } elseif { ![string match *clk_pix_delay_* [get_full_name $cell]] } {
      set guard [expr {min($guard, 0.30)}]
    }
  }
  return [expr {$worst > $guard}]
}

proc ::balance_size {inst step} {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $::balance_ladder $master]
  set next [lindex $::balance_ladder [expr {$index + $step}]]
  if { $index < 0 || $next eq "" || $index + $step < 0 } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $next]
  return 1
}

set ranges [::balance_ranges $groups $lane_insertion]
set latest_middle -1e9
dict for {name range} $ranges {
  lassign $range low high
  set latest_middle [expr {max($latest_middle, ($low + $high) / 2.0)}]
}
set before $ranges

# Earliest and latest sink over every group
proc ::balance_extent {ranges} {
  set low  1e9
  set high -1e9
  dict for {name range} $ranges {
    set low  [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

# ------------------------------------------------------------------------------
# Root delay
# ------------------------------------------------------------------------------

# Delay cells between the root and both trunks lift the latest group
# towards TOP_CLOCK_TARGET at ss without passing it. clk_pix_out keeps its
# own branch ahead of them. The delay is common to every launch and capture
# inside the clock, so path-based pessimism removal takes it out of every
# internal path.
if { ![info exists ::env(TOP_CLOCK_TARGET)] } {
  utl::error FLW 839 "TOP_CLOCK_TARGET is not set"
}
set clock_target $::env(TOP_CLOCK_TARGET)
set root_net [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]]
set heads {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if { [string match *clk_pix_*trunk_* [get_full_name [get_cells -of_objects $pin]]] } {
    lappend heads $pin
  }
}
if { [llength $heads] < 2 } {
  utl::error FLW 840 "[llength $heads] trunk heads on the clk_pix root, not both trunks"
}
set root_box  [[$block findInst u_clkrst/u_clk_pix_mux/u_cell] getBBox]
set root_here [list [expr {[$root_box xMax] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
set missing   [expr {$clock_target - $latest_middle}]
set root_added 0
while { 1 } {
  set cell ""
  foreach {name delays} $::balance_cells {
    if { [lindex $delays 0] <= $missing } {
      set cell $name
      break
    }
  }
  if { $cell eq "" } {
    break
  }
  set buffer [insert_buffer -buffer_cell $cell -net $root_net -load_pins $heads -location $root_here \
                -buffer_name clk_pix_root_delay_$root_added -net_name clk_pix_root_delayed_$root_added]
  set heads [get_pins -of_objects $buffer -filter "direction == input"]
  set missing [expr {$missing - [lindex [dict get $::balance_cells $cell] 0]}]
  incr root_added
}
if { $root_added } {
  estimate_parasitics -placement
  set ranges [::balance_ranges $groups $lane_insertion]
}
lassign [::balance_extent $ranges] low high
utl::info FLW 841 [format "clk_pix root delay: %d cells towards %.3f ns, sinks at %.3f to %.3f ns at slow" \
  $root_added $clock_target $low $high]

# Every group is then brought to TOP_CLOCK_TARGET. A group whose middle
# stands later than that before any delay cell keeps its place, by up to
# 0.15 ns; beyond that the target rises to 0.15 ns below the latest middle.
# Raising the target to the latest middle put the lanes' latest flops at
# 5.358 ns once the SRAMs' capture registers stood beside their macros
# (commit a660eda): two taps of 14 and 2 registers, at x 4,134 and
# 3,270 um, had their middles at 5.16 and 5.14 ns with no delay cell, and
# the tree-stage gate failed against 5.3 ns. The ECO's routed balance aims at
# TOP_CLOCK_TARGET as well.
set target [expr {max($clock_target, $latest_middle - 0.15)}]
set cells  {}
set sized  {}
set frozen {}
set added  0
# Delay cells, then sizes, three times over: a group that its smallest
# driver left short takes another cell. insert_buffer stops with EST-0104
# once a cell has been resized since the last estimate.
for {set pass 0} {$pass < 3} {incr pass} {
  for {set round 0} {$round < 6} {incr round} {
    set inserted 0
    foreach group $groups {
      lassign $group name entry
      lassign [dict get $ranges $name] low high
      set cell [::balance_pick [expr {$target - ($low + $high) / 2.0}]]
      if { $cell ne "" } {
        set buffer [::balance_insert $entry $cell clk_pix_delay_$added]
        dict lappend cells $name [get_full_name $buffer]
        incr added
        incr inserted
      }
    }
    if { $inserted == 0 } {
      break
    }
    # New cells stand where insert_buffer put them, over others, until
    # they are legalised: timed there, the top's latest registers read
    # 0.075 ns earlier than after the stage's own legalisation (run
    # top_gate_cluster)
    detailed_placement
    estimate_parasitics -placement
    set ranges [::balance_ranges $groups $lane_insertion]
  }
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach group $groups {
      lassign $group name entry
      lassign [dict get $ranges $name] low high
      set driver [dict get $drivers $name]
      set missing [expr {$target - ($low + $high) / 2.0}]
      set smaller [expr {[dict exists $sized $name] ? [dict get $sized $name] : 0}]
      if { ($smaller > 0 && [::balance_over $driver]) || ($smaller > 0 && $missing < -$tolerance) } {
        ::balance_size $driver -1
        dict incr sized $name -1
        dict set frozen $name 1
        incr changed
      } elseif { $missing > $tolerance && ![dict exists $frozen $name] && [::balance_size $driver 1] } {
        dict incr sized $name
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
    estimate_parasitics -placement
    set ranges [::balance_ranges $groups $lane_insertion]
  }
}

# Finest steps: a group still off its target by more than the tolerance
# takes for its last two delay cells the pair of masters whose delays add
# up nearest to theirs and what is missing, by the delays below (ns at ss,
# 0.2 ns of slew into a buffer input, from the Liberty tables), and the
# group is timed again. A group short of its target by more than its
# cells can give takes a buf_16 beside its entry pin first (insert_buffer
# stops once a cell has been swapped since the last estimate).
set ::balance_delays {
  sky130_fd_sc_hd__buf_16 0.212 sky130_fd_sc_hd__clkbuf_2 0.248 sky130_fd_sc_hd__clkbuf_4 0.285
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.397 sky130_fd_sc_hd__clkdlybuf4s15_2 0.420
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.437 sky130_fd_sc_hd__clkdlybuf4s25_2 0.546
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.556 sky130_fd_sc_hd__clkdlybuf4s50_1 0.887
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.943
}
set ::balance_longest [tcl::mathfunc::max {*}[dict values $::balance_delays]]
# {group {offset masters}}: each group's nearest round to its target, with
# the masters of its delay cells then
set ::balance_best {}
proc ::balance_keep_best {groups ranges cells target} {
  set block [ord::get_db_block]
  foreach group $groups {
    set name [lindex $group 0]
    if { ![dict exists $cells $name] } {
      continue
    }
    lassign [dict get $ranges $name] low high
    set off [expr {abs($target - ($low + $high) / 2.0)}]
    set names [dict get $cells $name]
    if { [dict exists $::balance_best $name] } {
      lassign [dict get $::balance_best $name] best masters
      if { $off >= $best && [llength $masters] == [llength $names] } {
        continue
      }
    }
    dict set ::balance_best $name [list $off [lmap cell_name $names { [[$block findInst $cell_name] getMaster] getName }]]
  }
}
::balance_keep_best $groups $ranges $cells $target

set swaps 0
set fine_added {}
set short {}
for {set round 0} {$round < 16} {incr round} {
  foreach name $short {
    set entry [lindex [lsearch -inline -index 0 $groups $name] 1]
    set buffer [::balance_insert $entry sky130_fd_sc_hd__buf_16 clk_pix_delay_$added]
    dict lappend cells $name [get_full_name $buffer]
    dict incr fine_added $name
    incr added
  }
  set inserted [llength $short]
  set short {}
  set changed 0
  foreach group $groups {
    lassign $group name entry
    if { ![dict exists $cells $name] } {
      continue
    }
    lassign [dict get $ranges $name] low high
    set missing [expr {$target - ($low + $high) / 2.0}]
    set allowed [expr {[string match *clk_pix $name] ? $lane_tolerance : $tolerance}]
    if { abs($missing) <= $allowed } {
      continue
    }
    set chosen [lrange [dict get $cells $name] end-1 end]
    set insts {}
    set now 0.0
    set known 1
    foreach cell_name $chosen {
      set inst [$block findInst $cell_name]
      set master [[$inst getMaster] getName]
      if { ![dict exists $::balance_delays $master] } {
        set known 0
        break
      }
      lappend insts $inst
      set now [expr {$now + [dict get $::balance_delays $master]}]
    }
    if { !$known } {
      continue
    }
    set wanted [expr {$now + $missing}]
    if { $wanted > [llength $insts] * $::balance_longest + $tolerance
         && (![dict exists $fine_added $name] || [dict get $fine_added $name] < 2) } {
      lappend short $name
      continue
    }
    set best ""
    set best_off 1e9
    if { [llength $insts] == 1 } {
      foreach {master delay} $::balance_delays {
        set off [expr {abs($delay - $wanted)}]
        if { $off < $best_off } {
          set best [list $master]
          set best_off $off
        }
      }
      # No single cell comes near, and a pair can: a buf_16 joins it
      if { $best_off > $tolerance && $wanted >= 2 * [dict get $::balance_delays sky130_fd_sc_hd__buf_16]
           && (![dict exists $fine_added $name] || [dict get $fine_added $name] < 2) } {
        lappend short $name
        continue
      }
    } else {
      foreach {first first_delay} $::balance_delays {
        foreach {second second_delay} $::balance_delays {
          set off [expr {abs($first_delay + $second_delay - $wanted)}]
          if { $off < $best_off } {
            set best [list $first $second]
            set best_off $off
          }
        }
      }
    }
    foreach inst $insts master $best {
      if { [[$inst getMaster] getName] ne $master } {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swaps
        incr changed
      }
    }
  }
  if { !$changed && ![llength $short] && !$inserted } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set ranges [::balance_ranges $groups $lane_insertion]
  ::balance_keep_best $groups $ranges $cells $target
}

# The steps are chosen by table delays, and a cell's delay follows the slew
# at its input, so a group can swing about its target from round to round
# (three taps ended 0.12 to 0.18 ns off in the trial build of commit
# 1216f31). Each group ends with the masters of the round that brought it
# nearest, where its cells are still the same.
set restored 0
dict for {name best} $::balance_best {
  lassign $best off masters
  set names [dict get $cells $name]
  lassign [dict get $ranges $name] low high
  set now [expr {abs($target - ($low + $high) / 2.0)}]
  if { [llength $names] != [llength $masters] || $now <= $off + 0.005 } {
    continue
  }
  foreach cell_name $names master $masters {
    set inst [$block findInst $cell_name]
    if { [[$inst getMaster] getName] ne $master } {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  incr restored
}
if { $restored } {
  detailed_placement
  estimate_parasitics -placement
  set ranges [::balance_ranges $groups $lane_insertion]
}
utl::info FLW 987 "clk_pix taps: $restored groups set back to their nearest round"
foreach group $groups {
  lassign $group name entry
  lassign [dict get $ranges $name] low high
  set missing [expr {$target - ($low + $high) / 2.0}]
  if { abs($missing) > $tolerance } {
    set masters {}
    if { [dict exists $cells $name] } {
      foreach cell_name [dict get $cells $name] {
        lappend masters [string map {sky130_fd_sc_hd__ {}} [[[$block findInst $cell_name] getMaster] getName]]
      }
    }
    utl::info FLW 976 [format "  %s %.3f ns off its target, driver %s, delay cells %s" $name [expr {-$missing}] \
      [string map {sky130_fd_sc_hd__ {}} [[[dict get $drivers $name] getMaster] getName]] $masters]
  }
}
lassign [::balance_extent $ranges] low high
utl::info FLW 975 [format "clk_pix taps: %d delay cell swaps for the finest steps, sinks at %.3f to %.3f ns at slow" \
  $swaps $low $high]

lassign [::balance_extent $ranges] low high
set kept_cells [tcl::mathop::+ 0 {*}[lmap names [dict values $cells] { llength $names }]]
utl::info FLW 946 [format "clk_pix taps: %d delay cells and %d smaller drivers in %d groups, target %.3f ns,\
  sinks at %.3f to %.3f ns at slow" $kept_cells [tcl::mathop::+ 0 {*}[dict values $sized]] [llength $groups] \
  $target $low $high]
foreach group $groups {
  lassign $group name - sinks
  lassign [dict get $before $name] first_low first_high
  lassign [dict get $ranges $name] group_low group_high
  set count [expr {[dict exists $cells $name] ? [llength [dict get $cells $name]] : 0}]
  set master [[dict get $drivers $name] getMaster]
  utl::info FLW 947 [format "  %-50s %5d sinks %.3f to %.3f ns, %2d cells, %-26s %.3f to %.3f ns" \
    $name [llength $sinks] $first_low $first_high $count [string map {sky130_fd_sc_hd__ {}} [$master getName]] \
    $group_low $group_high]
}

# ------------------------------------------------------------------------------
# pclk in the test modes
# ------------------------------------------------------------------------------

# In the test modes test_clk reaches the pclk tree through a mux beside its
# pin on the south edge, and the clk_pix tree through the test_clk feed and
# the trunk. Every path between the two domains is then a same-clock path
# with the pclk side several ns early. Delay cells behind the pclk mux take
# the mean test_clk arrival of its registers to that of the clk_pix
# registers. The number is chosen for the worse of the two corners, and
# hold repair mends the rest. In functional mode pclk is asynchronous to
# clk_pix and its port budgets follow its tree.
proc ::balance_gaps {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set test [dict get $latencies test_clk]
  set gaps {}
  foreach corner {slow fast} {
    set means {}
    foreach clock {pclk clk_pix} {
      set total 0.0
      set count 0
      dict for {pin corners} [dict get $latencies $clock] {
        if { [dict exists $test $pin $corner] } {
          set total [expr {$total + [dict get $test $pin $corner]}]
          incr count
        }
      }
      if { $count == 0 } {
        utl::error FLW 941 "No $clock register is clocked by test_clk"
      }
      dict set means $clock [expr {$total / $count * 1e9}]
    }
    dict set gaps $corner [expr {[dict get $means clk_pix] - [dict get $means pclk]}]
  }
  return $gaps
}

proc ::balance_worst {gaps} {
  return [expr {max(abs([dict get $gaps slow]), abs([dict get $gaps fast]))}]
}

set gaps [::balance_gaps]
utl::info FLW 942 [format "test_clk gap, clk_pix registers after pclk registers: %.3f ns at slow, %.3f ns at fast" \
  [dict get $gaps slow] [dict get $gaps fast]]

set entry [get_pins u_clkrst/u_clk_apb_mux/u_cell/X]
set mux_box [[$block findInst u_clkrst/u_clk_apb_mux/u_cell] getBBox]
set mux_place [list [expr {[$mux_box xMax] / double($dbu)}] [expr {[$mux_box yMax] / double($dbu)}]]
# The gap is 2.5 times longer at ss than at ff, and the delay cells differ
# in that ratio (clkdlybuf4s18 2.5, clkdlybuf4s50 2.8), so each round takes
# the cell whose ratio is nearest the gap's and adds most of the gap in it.
set pclk_added 0
for {set round 0} {$round < 8} {incr round} {
  set slow [dict get $gaps slow]
  set fast [dict get $gaps fast]
  if { $slow < 0.1 || $fast <= 0.0 } {
    break
  }
  set chosen ""
  set nearest 1e9
  foreach {cell delays} $::balance_cells {
    lassign $delays delay_slow delay_fast
    set off [expr {abs($slow / $fast - $delay_slow / $delay_fast)}]
    if { $delay_slow <= $slow + 0.05 && $off < $nearest } {
      set chosen $cell
      set nearest $off
    }
  }
  if { $chosen == "" } {
    break
  }
  lassign [dict get $::balance_cells $chosen] delay_slow delay_fast
  set count [expr {max(1, int(0.8 * $slow / $delay_slow))}]
  set guess [dict create slow [expr {$slow - $count * $delay_slow}] fast [expr {$fast - $count * $delay_fast}]]
  if { [::balance_worst $guess] >= [::balance_worst $gaps] - 0.02 } {
    break
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $entry] -location $mux_place \
      -buffer_name pclk_delay_$pclk_added -net_name pclk_delayed_$pclk_added
    incr pclk_added
  }
  estimate_parasitics -placement
  set gaps [::balance_gaps]
  utl::info FLW 948 [format "  %d cells: gap %.3f ns at slow, %.3f ns at fast" \
    $pclk_added [dict get $gaps slow] [dict get $gaps fast]]
}
utl::info FLW 943 [format "%d delay cells behind the pclk mux: gap %.3f ns at slow, %.3f ns at fast" \
  $pclk_added [dict get $gaps slow] [dict get $gaps fast]]

source [file join [file dirname [info script]] cts_repair.tcl]
