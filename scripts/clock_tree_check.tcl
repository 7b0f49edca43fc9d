# ==============================================================================
# clock_tree_check.tcl    Flat clk_pix insertion, skew and lane budgets
# ==============================================================================

# The budgets hold in functional mode at the slow corner, with the SDC's
# late derates. At the tree stage a session of its own at the typical corner
# first measures the clock pin slew (FLAT_CLOCK_STEP slew) and writes it to
# FLAT_SLEW_RESULT, which the budget session then judges.
set step budgets
if {[info exists ::env(FLAT_CLOCK_STEP)] && $::env(FLAT_CLOCK_STEP) ne ""} {
  set step $::env(FLAT_CLOCK_STEP)
}
set step_corners {budgets ss_100C_1v60 slew tt_025C_1v80}
if {![dict exists $step_corners $step]} {
  puts stderr "FAIL: unknown FLAT_CLOCK_STEP $step, expected budgets or slew"
  exit 1
}
set tree_stage [expr {[info exists ::env(FLAT_TREE_STAGE)] && $::env(FLAT_TREE_STAGE) eq "1"}]

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# In ns at ss_100C_1v60 with the late derate, and pin_slew at tt_025C_1v80.
# Release 1.0's skew grew by 0.49 ns from its tree stage to sign-off, so the
# tree stage is judged against a narrower window (tree_earliest to
# tree_latest). The top's share to each lane pin is the window's top less
# the lane's share (5.5 - 2.5 ns): the plan's first figure of 1.9 ns
# assumed the lanes to be the latest sinks, and the top's farthest
# registers, about 6.3 mm of route from the PLL, come later than the lanes
# (the plan's section on the top clock tree, as built).
set limits {
  latest           5.5
  earliest         4.8
  skew             0.7
  exit_arrival     1.2
  top_to_lane      3.0
  lane_pin_spread  0.05
  lane_insertion   2.5
  lane_spread      0.3
  tree_latest      5.3
  tree_earliest    4.9
  pin_slew         0.150
}
set floor_limits {earliest tree_earliest}

# CLOCK_TREE_LIMITS (for example "skew=0.2 pin_slew=0.1") tightens limits,
# so that the check can be seen to fail on a real tree. A value that would
# loosen a limit is refused.
set tightened {}
if {[info exists ::env(CLOCK_TREE_LIMITS)]} {
  foreach setting $::env(CLOCK_TREE_LIMITS) {
    if {![regexp {^(\w+)=(\S+)$} $setting -> name value] || ![dict exists $limits $name]
        || ![string is double -strict $value]} {
      puts stderr "FAIL: CLOCK_TREE_LIMITS: '$setting' names no limit of [dict keys $limits]"
      exit 1
    }
    set current [dict get $limits $name]
    if {$name in $floor_limits ? $value < $current : $value > $current} {
      puts stderr "FAIL: CLOCK_TREE_LIMITS: $name=$value would loosen the limit of $current"
      exit 1
    }
    dict set limits $name $value
    lappend tightened $name=$value
  }
}

set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) [dict get $step_corners $step]
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

if {[sta::find_clock clk_pix] eq "NULL" || [sta::find_clock pclk] eq "NULL"} {
  stop "the functional SDC defines no clk_pix or pclk"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late latency of every clock at a pin for the given pin transition, whichever
# clock edge produced it
proc late_latencies {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    set edge_time [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {![dict exists $found $name] || $latency > [dict get $found $name]} {
      dict set found $name $latency
    }
  }
  $paths finish
  return $found
}

proc late_latency {pin transition clock} {
  set found [late_latencies $pin $transition]
  if {[dict exists $found $clock]} {
    return [dict get $found $clock]
  }
  return ""
}

# The clock pin's active transition, from the setup checks of its cell
proc active_edge {pin} {
  global active_edges
  set key [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists active_edges($key)]} {
    set active_edges($key) ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        set active_edges($key) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  return $active_edges($key)
}

# Clock gates between a lane's clock pin and a pin inside that lane
proc gates_above {pin lane} {
  global gates_of_net
  set net [$pin net]
  set key [get_full_name $net]
  if {[info exists gates_of_net($key)]} {
    return $gates_of_net($key)
  }
  set driver ""
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [get_property $other direction] eq "output"} {
      set driver $other
    }
  }
  $pins finish
  if {$driver eq "" || ![string match $lane/* [get_full_name $driver]]} {
    set gates 0
  } else {
    set instance [$driver instance]
    set cell [get_property $instance ref_name]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[string match *dlclkp* $cell]} {
      set gates [expr {1 + [gates_above [get_pins [get_full_name $instance]/CLK] $lane]}]
    } elseif {[llength $inputs] == 1} {
      set gates [gates_above $inputs $lane]
    } else {
      stop "clock path of $lane passes [get_full_name $instance] ($cell)"
    }
  }
  set gates_of_net($key) $gates
  return $gates
}

# Pins of a clock's latest path to a pin, from the clock's source on
proc clock_path_pins {pin transition clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
      set found [lreverse [$path pins]]
    }
  }
  $paths finish
  return $found
}

proc load_count {pin} {
  set count 0
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_top_level_port] || ([$other is_leaf] && [get_property $other direction] eq "input")} {
      incr count
    }
  }
  $pins finish
  return $count
}

# The root delay is the stretch of a lane's clock path after the clk_pix_out
# branch that every sink shares, up to the first net that splits the tree.
# It lifts every sink alike, so the top's share to a lane pin is counted
# without it. Returns the delay and the first and last pin of the stretch.
proc root_delay {lane_path exit_path} {
  set common 0
  while {$common < [llength $lane_path] && $common < [llength $exit_path]
         && [lindex $lane_path $common] eq [lindex $exit_path $common]} {
    incr common
  }
  if {$common == 0 || [load_count [lindex $lane_path [expr {$common - 1}]]] > 2} {
    return {0.0 {} {}}
  }

  # Inputs and outputs alternate after the branch. The lane pin's own
  # driver ends the search, since a stretch that reaches it splits nothing.
  set first [lindex $lane_path $common]
  for {set i [expr {$common + 1}]} {$i < [llength $lane_path] - 2} {incr i 2} {
    set last [lindex $lane_path $i]
    if {[load_count $last] > 1} {
      set delay [expr {[late_latency $last rise clk_pix] - [late_latency $first rise clk_pix]}]
      return [list $delay $first $last]
    }
  }
  return {0.0 {} {}}
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# The typical session measures the slew of every register, macro and clock
# gate clock pin (all_registers leaves the gates out) and ends here
if {$step eq "slew"} {
  if {![info exists ::env(FLAT_SLEW_RESULT)] || $::env(FLAT_SLEW_RESULT) eq ""} {
    stop "FLAT_SLEW_RESULT is not set"
  }
  set clock_pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ *dlclkp*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend clock_pins $pin
      }
    }
  }
  if {![llength $clock_pins]} {
    stop "no clock pins found"
  }

  set limit [dict get $limits pin_slew]
  set worst 0.0
  set worst_name ""
  set over 0
  set groups {}
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
      set name [get_full_name $pin]
      dict incr groups [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [get_full_name $pin]
    }
  }

  set file [open $::env(FLAT_SLEW_RESULT) w]
  puts $file [list corner $corner pins [llength $clock_pins] over $over worst $worst pin $worst_name]
  close $file
  puts [format "Clock pin slew at %s: %d pins, worst %.4f ns at %s, %d over %.3f ns" \
          $corner [llength $clock_pins] $worst $worst_name $over $limit]
  dict for {group count} $groups {
    puts [format "  %-8s %6d pins over" $group $count]
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# The timer finds arrivals only when a slack is asked for
sta::worst_slack_cmd max

# Flops and the SRAMs' clk0 and clk1 pins carry setup checks, so both are
# edge-triggered registers here. Latches (lockup latches) are left out, and
# so is the PLL's reference pin, which has no setup check.
set lane_pattern {^(u_lane[0-3])/}
set pix_sinks {}
set apb_sinks {}
set lane_sinks {}
set unit_sinks {}
set sram_sinks {}
set other_sinks {}
set unchecked {}
set unclocked {}
set sram_count 0
set top_count 0

foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend unchecked $name
    continue
  }

  set latencies [late_latencies $pin $edge]
  if {[dict exists $latencies clk_pix]} {
    set latency [dict get $latencies clk_pix]
    dict set pix_sinks $name $latency
    if {[regexp $lane_pattern $name -> lane]} {
      dict set lane_sinks $lane $name [list $latency [gates_above $pin $lane]]
    } elseif {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
      dict set sram_sinks $name $latency
      incr sram_count
    } else {
      if {![regexp {^([^/]+)/} [get_full_name [$pin instance]] -> unit]} {
        set unit "top level"
      }
      dict set unit_sinks $unit $name $latency
      incr top_count
    }
  } elseif {[dict exists $latencies pclk]} {
    dict set apb_sinks $name [dict get $latencies pclk]
  } elseif {[dict size $latencies]} {
    dict lappend other_sinks [lindex [dict keys $latencies] 0] $name
  } else {
    lappend unclocked $name
  }
}

if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins reached by no clock, for example [lrange $unclocked 0 4]"
}
if {$sram_count == 0 || $top_count == 0 || [dict size $apb_sinks] == 0} {
  stop "sinks found: $top_count top flops, $sram_count SRAM clock pins, [dict size $apb_sinks] pclk flops"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set rows {}
set details {}
set failures 0

proc extreme {sinks side} {
  set best ""
  dict for {name latency} $sinks {
    if {$best eq "" || ($side eq "max" ? $latency > [lindex $best 1] : $latency < [lindex $best 1])} {
      set best [list $name $latency]
    }
  }
  return $best
}

proc mean {sinks} {
  set total 0.0
  dict for {name latency} $sinks {
    set total [expr {$total + $latency}]
  }
  return [expr {$total / [dict size $sinks]}]
}

proc judge {label value relation limit {where ""}} {
  global rows failures
  if {$relation eq "<="} {
    set ok [expr {$value <= $limit}]
  } else {
    set ok [expr {$value >= $limit}]
  }
  if {!$ok} {
    incr failures
  }
  lappend rows [list $label [format %.3f $value] "$relation [format %.3f $limit]" [expr {$ok ? "PASS" : "FAIL"}] $where]
}

proc note {label value {where ""}} {
  global rows
  lappend rows [list $label $value "none" REPORT $where]
}

# clk_pix over every flop and SRAM clock pin, against the tree-stage window
# at the tree stage
if {$tree_stage} {
  set window_early [dict get $limits tree_earliest]
  set window_late  [dict get $limits tree_latest]
} else {
  set window_early [dict get $limits earliest]
  set window_late  [dict get $limits latest]
}
lassign [extreme $pix_sinks max] latest_name latest
lassign [extreme $pix_sinks min] earliest_name earliest
judge "clk_pix insertion, latest sink"   $latest   <= $window_late  $latest_name
judge "clk_pix insertion, earliest sink" $earliest >= $window_early $earliest_name
judge "clk_pix skew"                     [expr {$latest - $earliest}] <= [dict get $limits skew]

# Forwarded clock on the north edge. The generated clock on the port takes
# over there, and its arrival is the path from the PLL pin.
set exit_pin [sta::get_port_pin [get_ports clk_pix_out]]
set exit_arrival [late_latency $exit_pin rise clk_pix_out]
if {$exit_arrival eq ""} {
  stop "clk_pix_out has no clock arrival"
}
judge "clk_pix_out arrival" $exit_arrival <= [dict get $limits exit_arrival]

# clk_pix path to the port's driver, where the generated clock takes over
set exit_path {}
set edges [[lindex [$exit_pin vertices] 0] in_edge_iterator]
while {[$edges has_next]} {
  set exit_path [clock_path_pins [[[$edges next] from] pin] rise clk_pix]
}
$edges finish
if {![llength $exit_path]} {
  stop "no clk_pix path reaches the driver of clk_pix_out"
}

# Each lane against its budget. The lane pin has no timing node of its own,
# so both budgets meet at the lane's first clock cells. The short wire from
# the pin to those cells then counts against the top, not the lane.
set lane_pins {}
foreach lane $lane_names {
  if {![dict exists $lane_sinks $lane]} {
    stop "clk_pix reaches no flop of $lane"
  }

  set driver ""
  set first_cells {}
  set pins [[[get_pins $lane/clk_pix] net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} continue
    if {[string match $lane/* [get_full_name $pin]]} {
      lappend first_cells $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  $pins finish
  if {$driver eq "" || ![llength $first_cells]} {
    stop "$lane/clk_pix has no driver at the top or no load inside the lane"
  }

  set arrivals {}
  foreach pin $first_cells {
    set latency [late_latency $pin rise clk_pix]
    if {$latency eq ""} {
      stop "clk_pix does not reach [get_full_name $pin]"
    }
    lappend arrivals $latency
  }
  set pin_early [tcl::mathfunc::min {*}$arrivals]
  set pin_late  [tcl::mathfunc::max {*}$arrivals]
  set driver_arrival [late_latency $driver rise clk_pix]
  if {$driver_arrival eq ""} {
    stop "clk_pix does not reach [get_full_name $driver]"
  }
  lassign [root_delay [clock_path_pins [lindex $first_cells 0] rise clk_pix] $exit_path] \
    lift lift_first lift_last
  judge "$lane top insertion to lane pin" [expr {$pin_late - $lift}] <= [dict get $limits top_to_lane] \
    [get_full_name $driver]
  dict set lane_pins $lane $pin_late
  set root_lift $lift
  set detail [format "%s: top driver %s at %.3f, first lane clock cells at %.3f to %.3f" \
                $lane [get_full_name $driver] $driver_arrival $pin_early $pin_late]
  if {$lift_first eq ""} {
    append detail ", no root delay"
  } else {
    append detail [format ", root delay %.3f from %s to %s" $lift [get_full_name $lift_first] [get_full_name $lift_last]]
  }

  # The lane's share, from its first clock cells, whether or not a gate
  # stands between
  set sinks {}
  dict for {name values} [dict get $lane_sinks $lane] {
    dict set sinks $name [expr {[lindex $values 0] - $pin_early}]
  }
  lassign [extreme $sinks max] longest_name longest
  lassign [extreme $sinks min] shortest_name shortest
  judge "$lane insertion, lane pin to flops" $longest <= [dict get $limits lane_insertion] \
    "$longest_name (shortest [format %.3f $shortest])"
  judge "$lane flop spread" [expr {$longest - $shortest}] <= [dict get $limits lane_spread] $shortest_name

  foreach gates {0 1} label {"ungated flops" "flops behind a gate"} {
    set group {}
    dict for {name values} [dict get $lane_sinks $lane] {
      set count [lindex $values 1]
      if {$count == $gates || ($gates == 1 && $count > 1)} {
        dict set group $name [dict get $sinks $name]
      }
    }
    if {![dict size $group]} {
      stop "$lane has no $label"
    }
    append detail [format ", %d %s (latest %.3f)" [dict size $group] $label [lindex [extreme $group max] 1]]
  }
  lappend details $detail
}

# The four lane pins against each other
lassign [extreme $lane_pins max] late_lane late_pin
lassign [extreme $lane_pins min] early_lane early_pin
judge "lane clock pin spread" [expr {$late_pin - $early_pin}] <= [dict get $limits lane_pin_spread] \
  "$early_lane to $late_lane"
note "clk_pix root delay" [format %.3f $root_lift] "left out of the lane pin rows above"

# Clock pin slew from the typical session, at the tree stage only. The
# sign-off command judges it on the routed design.
if {$tree_stage} {
  if {![info exists ::env(FLAT_SLEW_RESULT)] || ![file isfile $::env(FLAT_SLEW_RESULT)]} {
    stop "the tree stage needs the clock pin slew of a typical session (FLAT_SLEW_RESULT)"
  }
  set file [open $::env(FLAT_SLEW_RESULT)]
  set slew [read $file]
  close $file
  foreach key {corner pins over worst pin} {
    if {![dict exists $slew $key]} {
      stop "$::env(FLAT_SLEW_RESULT) holds no $key"
    }
  }
  judge "clock pin slew at [dict get $slew corner]" [dict get $slew worst] <= [dict get $limits pin_slew] \
    "[dict get $slew pin] ([dict get $slew over] of [dict get $slew pins] pins over)"
}

# pclk has no limit of its own
lassign [extreme $apb_sinks max] apb_latest_name apb_latest
lassign [extreme $apb_sinks min] apb_earliest_name apb_earliest
note "pclk insertion, latest sink"   [format %.3f $apb_latest]   $apb_latest_name
note "pclk insertion, earliest sink" [format %.3f $apb_earliest] $apb_earliest_name
note "pclk skew"                     [format %.3f [expr {$apb_latest - $apb_earliest}]]

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# Lanes by lane and together, top registers together and by unit, the SRAM
# clock pins and clk_pix_out, each from the PLL pin. The top registers and
# SRAM clock pins are balanced to the lanes' mean.
set groups {}
set all_lanes {}
foreach lane $lane_names {
  set sinks {}
  dict for {name values} [dict get $lane_sinks $lane] {
    dict set sinks $name [lindex $values 0]
  }
  lappend groups [list "$lane flops" $sinks]
  set all_lanes [dict merge $all_lanes $sinks]
}
lappend groups [list "lane flops" $all_lanes]
set top_sinks {}
foreach unit [lsort [dict keys $unit_sinks]] {
  set top_sinks [dict merge $top_sinks [dict get $unit_sinks $unit]]
}
lappend groups [list "top registers" $top_sinks]
foreach unit [lsort [dict keys $unit_sinks]] {
  lappend groups [list "  $unit" [dict get $unit_sinks $unit]]
}
lappend groups [list "SRAM clock pins" $sram_sinks]

set group_lines {}
lappend group_lines [format "%-28s %7s %9s %9s %9s %9s" Group Sinks Earliest Latest Spread Mean]
foreach group $groups {
  lassign $group label sinks
  lassign [extreme $sinks min] - low
  lassign [extreme $sinks max] - high
  lappend group_lines [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" \
                         $label [dict size $sinks] $low $high [expr {$high - $low}] [mean $sinks]]
}
lappend group_lines [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" \
                       clk_pix_out 1 $exit_arrival $exit_arrival 0.0 $exit_arrival]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree of rast_top, func mode, ss_100C_1v60 with late derates (ns)"
if {$tree_stage} {
  lappend lines "Top parasitics estimated from placement (tree stage), lanes extracted"
  lappend lines [format "Tree-stage window %.3f to %.3f, clock pin slew from a session at %s" \
                   $window_early $window_late [dict get $slew corner]]
} else {
  lappend lines "Parasitics extracted at both levels"
}
if {[llength $tightened]} {
  lappend lines "Limits tightened by CLOCK_TREE_LIMITS: [join $tightened {, }]"
}
lappend lines ""
lappend lines [format "clk_pix sinks   %d top flops, %d SRAM clock pins, %d lane flops" \
                 $top_count $sram_count [expr {[dict size $pix_sinks] - $top_count - $sram_count}]]
lappend lines [format "pclk sinks      %d flops" [dict size $apb_sinks]]
if {[llength $unchecked]} {
  lappend lines "Left out       [llength $unchecked] clock pins without a setup check ([lrange $unchecked 0 2])"
}
dict for {clock names} $other_sinks {
  lappend lines "$clock sinks    [llength $names] ([lrange $names 0 2])"
}
lappend lines ""
lappend lines [format "%-40s %9s %9s %7s  %s" Check Measured Limit Result Sink]
foreach row $rows {
  lappend lines [format "%-40s %9s %9s %7s  %s" {*}$row]
}
lappend lines ""
lappend lines {*}$group_lines
lappend lines ""
lappend lines {*}$details
set text [join $lines \n]
puts $text
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  set file [open $::env(FLAT_REPORT) w]
  puts $file $text
  close $file
  report_clock_latency -clocks {clk_pix pclk} -digits 3 >> $::env(FLAT_REPORT)
}

if {$failures} {
  stop "$failures of the limits above are missed"
}
