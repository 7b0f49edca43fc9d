# ==============================================================================
# clock_tree_check.tcl    Flat clk_pix insertion, skew and lane budgets
# ==============================================================================

# The budgets hold in functional mode at the slow corner, with the SDC's
# late derates
set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) ss_100C_1v60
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
# Limits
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

# clk_pix over every flop and SRAM clock pin
lassign [extreme $pix_sinks max] latest_name latest
lassign [extreme $pix_sinks min] earliest_name earliest
judge "clk_pix insertion, latest sink"   $latest   <= 5.5 $latest_name
judge "clk_pix insertion, earliest sink" $earliest >= 5.0 $earliest_name
judge "clk_pix skew"                     [expr {$latest - $earliest}] <= 0.7

# Forwarded clock on the north edge. The generated clock on the port takes
# over there, and its arrival is the path from the PLL pin.
set exit_pin [sta::get_port_pin [get_ports clk_pix_out]]
set exit_arrival [late_latency $exit_pin rise clk_pix_out]
if {$exit_arrival eq ""} {
  stop "clk_pix_out has no clock arrival"
}
judge "clk_pix_out arrival" $exit_arrival <= 1.2

# Each lane against its budget. The lane pin has no timing node of its own,
# so both budgets meet at the lane's first clock cells. The short wire from
# the pin to those cells then counts against the top, not the lane.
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
  judge "$lane top insertion to lane pin" $pin_late <= 3.0 [get_full_name $driver]
  set detail [format "%s: top driver %s at %.3f, first lane clock cells at %.3f to %.3f" \
                $lane [get_full_name $driver] $driver_arrival $pin_early $pin_late]

  foreach gates {0 1} limit {2.0 2.5} label {"ungated flops" "flops behind a gate"} {
    set sinks {}
    dict for {name values} [dict get $lane_sinks $lane] {
      lassign $values latency count
      if {$count == $gates || ($gates == 1 && $count > 1)} {
        dict set sinks $name [expr {$latency - $pin_early}]
      }
    }
    if {![dict size $sinks]} {
      stop "$lane has no $label"
    }
    append detail ", [dict size $sinks] $label"
    lassign [extreme $sinks max] name longest
    lassign [extreme $sinks min] - shortest
    judge "$lane insertion, $label" $longest <= $limit "$name (shortest [format %.3f $shortest])"
  }
  lappend details $detail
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

# Lanes by lane, top registers by unit, the SRAM clock pins and clk_pix_out,
# each from the PLL pin
set groups {}
foreach lane $lane_names {
  set sinks {}
  dict for {name values} [dict get $lane_sinks $lane] {
    dict set sinks $name [lindex $values 0]
  }
  lappend groups [list "$lane flops" $sinks]
}
foreach unit [lsort [dict keys $unit_sinks]] {
  lappend groups [list $unit [dict get $unit_sinks $unit]]
}
lappend groups [list "SRAM clock pins" $sram_sinks]

set group_lines {}
lappend group_lines [format "%-28s %7s %9s %9s %9s" Group Sinks Earliest Latest Spread]
foreach group $groups {
  lassign $group label sinks
  lassign [extreme $sinks min] - low
  lassign [extreme $sinks max] - high
  lappend group_lines [format "%-28s %7d %9.3f %9.3f %9.3f" $label [dict size $sinks] $low $high [expr {$high - $low}]]
}
lappend group_lines [format "%-28s %7d %9.3f %9.3f %9.3f" clk_pix_out 1 $exit_arrival $exit_arrival 0.0]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree of rast_top, func mode, ss_100C_1v60 with late derates (ns)"
if {[info exists ::env(FLAT_TREE_STAGE)] && $::env(FLAT_TREE_STAGE) eq "1"} {
  lappend lines "Top parasitics estimated from placement (tree stage), lanes extracted"
} else {
  lappend lines "Parasitics extracted at both levels"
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
