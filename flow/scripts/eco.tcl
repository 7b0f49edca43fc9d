# ==============================================================================
# eco.tcl    Timing and electrical repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The ECO runs in passes. The first reads the route stage's own result,
# since 5_route.odb is replaced by the ECO's database before the finish
# stage; a further pass reads the routed result of the one before, with its
# own extraction, so that what the first pass's placement estimates missed
# is repaired on routed parasitics. ECO_INPUT names the database read and
# ECO_STEM the files that the pass writes.
foreach name {ECO_INPUT ECO_STEM} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 816 "$name is not set"
  }
}
set eco_stem $::env(ECO_STEM)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block       [ord::get_db_block]
set scripts_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc read_corners { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_input_$corner.spef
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

# ------------------------------------------------------------------------------
# Preparation
# ------------------------------------------------------------------------------

remove_fillers
source $scripts_dir/route_setup.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $scripts_dir/tie_padding.tcl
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

# ------------------------------------------------------------------------------
# Clock delay cells
# ------------------------------------------------------------------------------

# Clock arrival of one pin at one corner (ns), or "" where the clock does not
# reach it
proc pin_arrival { pin clock corner } {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if { ![dict exists $found $clock $corner] } {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e9}]
}

# Delay of a delay cell in place at one corner (ns)
proc cell_delay { name clock corner } {
  set in  [pin_arrival $name/A $clock $corner]
  set out [pin_arrival $name/X $clock $corner]
  if { $in == "" || $out == "" } {
    utl::error FLW 800 "$clock does not pass $name"
  }
  return [expr {$out - $in}]
}

# A clock buffer leaves the tree: its loads move to its input net, and the
# input net loses its wire with the other changed nets below
proc remove_clock_buffer { name } {
  set inst [$::block findInst $name]
  set in   [[$inst findITerm A] getNet]
  set out  [[$inst findITerm X] getNet]
  if { [llength [$out getBTerms]] > 0 } {
    utl::error FLW 801 "$name drives a port"
  }
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Mean test_clk arrival of the registers of each tree at one corner (ns)
proc test_means { corner } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set test [dict get $latencies test_clk]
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
      utl::error FLW 802 "No $clock register is clocked by test_clk"
    }
    dict set means $clock [expr {$total / $count * 1e9}]
  }
  return $means
}

# pclk in the test modes
# top_clock_balance.tcl sized the chain behind the pclk mux from placement
# estimates with its cells stacked at one spot. Routed, the chain's cells
# lie spread over 30 um and the chain came out 1.7 ns too long at ss, so that
# the pclk registers caught test_clk after the clk_pix registers that feed
# them (hold -1.55 ns at ss, bridge_rdata to apb_prdata). Cells come off the
# register end of the chain while that brings the larger of the two corners'
# gaps down, each cell's delay read in place.
set chain {}
set stage [get_pins -quiet u_clkrst/u_clk_apb_mux/u_cell/X]
while { $stage != "" } {
  set next ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $stage] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [string match *pclk_delay_* [get_full_name $cell]] } {
      lappend chain [get_full_name $cell]
      set next [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set stage $next
}
if { [llength $chain] > 0 } {
  set gaps {}
  foreach corner {slow fast} {
    set means [test_means $corner]
    dict set gaps $corner [expr {[dict get $means clk_pix] - [dict get $means pclk]}]
  }
  utl::info FLW 803 [format "pclk chain of %d cells: test_clk gap, clk_pix after pclk registers, %.3f ns at slow, %.3f ns at fast" \
    [llength $chain] [dict get $gaps slow] [dict get $gaps fast]]
  set removed {}
  foreach name [lreverse $chain] {
    set slow [expr {[dict get $gaps slow] + [cell_delay $name test_clk slow]}]
    set fast [expr {[dict get $gaps fast] + [cell_delay $name test_clk fast]}]
    set worse_now   [expr {max(abs([dict get $gaps slow]), abs([dict get $gaps fast]))}]
    set worse_after [expr {max(abs($slow), abs($fast))}]
    if { $worse_after >= $worse_now } {
      break
    }
    dict set gaps slow $slow
    dict set gaps fast $fast
    lappend removed $name
  }
  foreach name $removed {
    remove_clock_buffer $name
  }
  utl::info FLW 804 [format "pclk chain: %d cells removed, expected gap %.3f ns at slow, %.3f ns at fast" \
    [llength $removed] [dict get $gaps slow] [dict get $gaps fast]]
}

# clk_pix taps
# Each tap's delay cells were also sized from estimates. A tap group whose
# mean arrival at ss lies more than 0.25 ns (half the port skew limit) after
# the mean of all clk_pix registers loses delay cells from its tap end, each
# no longer than what is still over.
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

# Every group's middle to TOP_CLOCK_TARGET again on routed parasitics, ahead
# of the trims below, which then find no group far off the mean
source $scripts_dir/eco_clock_balance.tcl

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set total 0.0
set count 0
set groups [dict create]
dict for {pin corners} [dict get $latencies clk_pix] {
  if { ![dict exists $corners slow] } {
    continue
  }
  set value [expr {[dict get $corners slow] * 1e9}]
  set total [expr {$total + $value}]
  incr count
  set tap [tap_of $pin]
  if { $tap != "" } {
    dict lappend groups $tap $value
  }
}
if { $count > 0 && [dict size $groups] > 0 } {
  set target [expr {$total / $count}]
  utl::info FLW 805 [format "clk_pix: %d register and macro pins, mean %.3f ns at slow, %d tap groups" \
    $count $target [dict size $groups]]
  dict for {tap values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set over [expr {$mean - $target}]
    if { $over <= 0.25 } {
      continue
    }
    # Delay cells from the tap back towards the trunk
    set cells {}
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $tap] -filter "direction == input"]]
    while { 1 } {
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if { ![string match *clk_pix_delay_* [get_full_name $driver]] } {
        break
      }
      lappend cells [get_full_name $driver]
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    set removed {}
    foreach name $cells {
      set delay [cell_delay $name clk_pix slow]
      if { $over <= 0.25 || $delay > $over } {
        break
      }
      set over [expr {$over - $delay}]
      lappend removed $name
    }
    foreach name $removed {
      remove_clock_buffer $name
    }
    utl::info FLW 806 [format "  %s: %d pins, mean %.3f ns, %d delay cells removed, %.3f ns over the mean expected" \
      $tap [llength $values] $mean [llength $removed] $over]
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# The tree's drivers of leaf nets whose clock pins exceed 0.22 ns at ss (the
# specification's 150 ps at tt; at 0.24 ns, 16 pins kept 157 ps at tt in run
# top_eco2_pass)
# take the largest cell of their kind.
# report_check_types leaves clock pins out under a -clock_path limit, so each
# register and macro clock pin's slew is read from report_slews
# ("^ fast:slow v fast:slow").
set sized [dict create]
set far_pins [dict create]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clock_pins [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clock_pins $pin 1
  }
}
foreach pin [dict keys $clock_pins] {
  sta::redirect_string_begin
  report_slews $pin
  set slews [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $slews] 1 end]] {
    set worst [expr {max($worst, $value)}]
  }
  if { $worst <= 0.22 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set driver [$driver getInst]
  set master [[$driver getMaster] getName]
  set larger [dict create sky130_fd_sc_hd__clkbuf_1 clkbuf_16 sky130_fd_sc_hd__clkbuf_2 clkbuf_16 \
    sky130_fd_sc_hd__clkbuf_4 clkbuf_16 sky130_fd_sc_hd__clkbuf_8 clkbuf_16 \
    sky130_fd_sc_hd__sdlclkp_1 sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sdlclkp_4]
  if { ![dict exists $larger $master] } {
    dict lappend far_pins [$driver getName] $pin
    continue
  }
  if { ![dict exists $sized [$driver getName]] } {
    set target sky130_fd_sc_hd__[dict get $larger $master]
    $driver swapMaster [[ord::get_db] findMaster $target]
    dict set sized [$driver getName] $master
    utl::info FLW 807 [format "Clock driver %s from %s to %s for %s (%.3f ns)" \
      [$driver getName] $master $target [get_full_name $pin] $worst]
  }
}
utl::info FLW 808 "[dict size $sized] clock drivers upsized for clock pin slew"

# A clock pin still over the limit on a driver at its largest size is left
# as it is and reported. Moving such pins to buffers of their own, as
# release 1.0 did, made them the latest sinks of the tree (0.2 ns of its
# skew in run top_eco5_pass); clock pin slew is the tree's to meet.
dict for {name pins} $far_pins {
  utl::warn FLW 811 "[llength $pins] clock pins over 0.22 ns at ss on $name at its largest size"
}

# A diode beside a clock buffer, on its input net
proc input_diode { buffer } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] \
    [$buffer getName]_diode]
  [$diode findITerm DIODE] connect [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] buffer_x buffer_y
  $diode setLocation $buffer_x $buffer_y
  $diode setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Antenna drivers at the PLL
# ------------------------------------------------------------------------------

# A net into a PLL pin crosses the 25 um halo on met4 and met5 alone, since
# met1 to met3 are blocked there. Where check_antennas flags a PLL pin, a
# buffer just outside the halo, in line with the pin, drives the pin alone,
# so that the gate no longer sees the long route and its diodes. On the
# routed top this took u_pll/fbdiv[0] from 491.9 to 464.7 against 400 and no
# further: the free met5 track across the halo lies 53 um south of the pin,
# and the wire descends to it on met4 inside the halo, which joins the
# buffer's diffusion only through met5.
set antenna_report $::env(REPORTS_DIR)/${eco_stem}_input_antennas.log
set antennas_in [check_antennas -report_file $antenna_report]
set property [odb::dbIntProperty_find $block eco_antennas_before]
if { $property == "NULL" } {
  odb::dbIntProperty_create $block eco_antennas_before $antennas_in
} else {
  $property setValue $antennas_in
}
if { [info exists ::env(FLOORPLAN_DATA)] } {
  source $::env(FLOORPLAN_DATA)
}
set pll_pins {}
if { [info exists floorplan_pll] && [file exists $antenna_report] } {
  set report [open $antenna_report]
  foreach line [split [read $report] "\n"] {
    if { [regexp "^\\s*Pin:\\s+($floorplan_pll/\\S+)" $line match pin] } {
      lappend pll_pins $pin
    }
  }
  close $report
  set dbu [$block getDbUnitsPerMicron]
  set keepout_east [lindex $floorplan_pll_keepout 2]
  set index 0
  set pll_drivers {}
  foreach pin [lsort -unique $pll_pins] {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] - x y
    set location [list [expr {$keepout_east + 2.0}] [expr {$y / double($dbu)}]]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin] \
      -location $location -buffer_name pll_pin_driver_$index -net_name pll_pin_net_$index]
    set inst [sta::sta_to_db_inst $driver]
    $inst setPlacementStatus PLACED
    lappend pll_drivers $inst
    incr index
    utl::info FLW 809 "Antenna driver [$inst getName] for $pin at $location um"
  }
  global_connect
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nets with slew or capacitance violations
# STA drops the escapes that the database keeps in bracketed instance names,
# while port and cell pin names carry none.
proc find_violating_nets { } {
  set block [ord::get_db_block]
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
  return $violating_nets
}

# repair_design works only on the given nets, every other signal net held
proc repair_nets { nets } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $nets [$net getName]] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design_helper
  foreach net $held {
    $net setDoNotTouch 0
  }
}

set violating_nets [find_violating_nets]
utl::info FLW 978 "[dict size $violating_nets] nets with slew or capacitance violations"

# SRAM outputs
# A macro output whose routed net comes within 10% of the macro's load limit
# gets a buffer beside its pin, which takes the net's loads, so that the pin
# drives a few microns of wire. repair_design judged these nets by placement
# estimates, which fell within the limit, and left two dout1 pins at 30.9 fF
# against 27.6 fF routed (run top_eco_pass). Buffering only the nets over
# the limit left one in each later pass, since the reroutes of the nets
# beside it move a net near the limit over it: u_backdrop0/u_macro/dout1[1]
# was within the limit on the third pass's extraction and stood at 28.36 fF
# against 27.56 fF at sign-off (trial build of commit 94466ad).
set macro_outputs {}
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend macro_outputs $iterm
    }
  }
}

# Capacitance and limit of a driver pin, the worst over the corners, from
# report_check_types ("pin limit capacitance slack")
proc capacitance_check { pin } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -net [get_nets -of_objects $pin] -digits 6
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [lindex $line 0] == [get_full_name $pin] && [llength $line] >= 4 } {
      return [lrange $line 1 2]
    }
  }
  utl::error FLW 818 "No capacitance check found for [get_full_name $pin]"
}

set macro_buffers 0
foreach driver $macro_outputs {
  # The database's instance names keep the escapes that get_pins needs,
  # and a bus pin's brackets are its index
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [capacitance_check $driver_pin] limit capacitance
  if { $capacitance <= 0.9 * $limit } {
    continue
  }
  set sta_net    [get_nets -of_objects $driver_pin]
  set loads [concat [get_pins -quiet -of_objects $sta_net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $sta_net]]
  if { [llength $loads] == 0 } {
    continue
  }
  # 2 um outside the macro edge nearest the pin
  set dbu   [$block getDbUnitsPerMicron]
  set macro [[$driver getInst] getBBox]
  lassign [$driver getAvgXY] - x y
  set gap   [expr {round(2.0 * $dbu)}]
  set edges [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] - buffer_x buffer_y
  set location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location $location \
                -buffer_name macro_out_buffer_$macro_buffers -net_name macro_out_net_$macro_buffers]
  utl::info FLW 813 [format "Buffer beside %s/%s (%.2f of its limit) for %d loads at (%.1f, %.1f) um" \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {$capacitance / $limit}] \
    [llength $loads] {*}$location]
  # insert_buffer adds a number to the names that it is given, so the new
  # net that repair_design may work on is read from the buffer
  dict set violating_nets [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName] 1
  incr macro_buffers
}
if { $macro_buffers > 0 } {
  global_connect
}
utl::info FLW 814 "$macro_buffers of [llength $macro_outputs] macro outputs buffered beside their pins"

# Nets across the lane row take repeaters along a channel
# (band_repeaters.tcl); the nets that lose their far loads are rerouted with
# the other changed nets below.
source $scripts_dir/band_repeaters.tcl
set band_added [::band_repeaters]

# Violating nets to a macro pin whose driver stands beyond the macro take
# repeaters round it (band_repeaters.tcl)
set detour_added [::detour_repeaters [dict keys $violating_nets]]
if { [llength $band_added] || [llength $detour_added] } {
  global_connect
}

# The repair estimates the nets that it changes by placement; unchanged
# nets keep the SPEF (eco_estimates.tcl).
source $scripts_dir/eco_estimates.tcl

# repair_design works only on the violating nets. Left free, its margins
# resized 4,282 cells on nets that met their limits, and legalising them
# rerouted 29% of the nets.

# The nets of the PLL's pins and their cells stay as routed: repair neither
# buffers nor resizes them, so that the ECO gives none of them a new route
# across the halo.
set pll_nets  {}
set held_insts {}
if { [info exists floorplan_pll] } {
  foreach iterm [[$block findInst $floorplan_pll] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend pll_nets $net
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
    }
  }
  utl::info FLW 815 "[llength $pll_nets] PLL nets held, with [llength $held_insts] cells on them"
}
foreach net $pll_nets {
  $net setDoNotTouch 1
}

repair_nets $violating_nets
foreach net $pll_nets {
  $net setDoNotTouch 1
}

# Useful skew
# In the last pass, a register whose routed setup slack at ss is under
# 0.15 ns takes a clock delay cell on its own clock pin, where the paths
# that it launches have at least the cell's delay and 0.5 ns more. In the
# trial build of commit 94466ad, u_dispatch/u_wind/bd_wdata0[9..15] stood
# at -0.042 ns at sign-off after three passes and at -0.119 ns after a
# fourth: the path from disp_read_half[1], south of the backdrop SRAMs,
# crosses both SRAM rows to the dispatcher's logic north of them and both
# again to the registers beside backdrop0's write port. Each pass repaired
# it to its 0.3 ns margin on placement estimates, which draw each changed
# net straight across the SRAMs, and the routes round them came out up to
# 0.4 ns slower. The registers launch only the few microns to the SRAM's
# din0. The cell is the smallest whose delay at ss covers the shortfall to
# 0.15 ns, judged on the routed timing ahead of the setup repair; hold
# repair follows.
set skew_index 0
if { [info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW) } {
  set skew_target 0.15
  set skew_latest 5.45
  set skew_cells {{sky130_fd_sc_hd__clkbuf_2 0.22} {sky130_fd_sc_hd__clkdlybuf4s18_2 0.38}
                  {sky130_fd_sc_hd__clkdlybuf4s25_2 0.44}}
  set skew_groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $skew_target \
                      -group_path_count 64 -endpoint_path_count 1] {
    set pin  [$path_end pin]
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $clock_pin == "" } {
      continue
    }
    set slack [expr {[$path_end slack] * 1e9}]
    set leaf  [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_groups $leaf [list [get_full_name $cell] $slack]
  }
  dict for {leaf members} $skew_groups {
    set worst 1e9
    set names {}
    foreach member $members {
      lassign $member name slack
      set worst [expr {min($worst, $slack)}]
      lappend names $name
    }
    set names [lsort -unique $names]
    set need [expr {$skew_target - $worst}]
    set choice [lindex $skew_cells end]
    foreach candidate $skew_cells {
      if { [lindex $candidate 1] >= $need } {
        set choice $candidate
        break
      }
    }
    lassign $choice skew_cell skew_delay
    # The paths that these registers launch
    set launch 1e9
    foreach name $names {
      foreach path_end [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1] {
        set launch [expr {min($launch, [$path_end slack] * 1e9)}]
      }
    }
    if { $launch < $skew_delay + 0.5 } {
      utl::info FLW 828 [format "%s: %d registers at %.3f ns keep their clock, launching at %.3f ns" \
        $leaf [llength $names] $worst $launch]
      continue
    }

    # The delayed clock stays inside the window of 4.8 to 5.5 ns at ss
    set arrival 0.0
    foreach name $names {
      dict for {key time} [::clock_arrival::edges [lindex [[get_pins $name/CLK] vertices] 0] rise max] {
        if { [lindex $key 1] eq "slow" } {
          set arrival [expr {max($arrival, $time * 1e9)}]
        }
      }
    }
    if { $arrival + $skew_delay > $skew_latest } {
      utl::info FLW 842 [format "%s: %d registers at %.3f ns keep their clock, clocked at %.3f ns" \
        $leaf [llength $names] $worst $arrival]
      continue
    }
    set pins {}
    set x 0.0
    set y 0.0
    foreach name $names {
      set pin [get_pins $name/CLK]
      lappend pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $skew_cell -load_pins $pins \
      -location $location -buffer_name useful_skew_$skew_index -net_name useful_skew_$skew_index]]
    input_diode $buffer
    incr skew_index
    utl::info FLW 829 [format "%s: %d registers at %.3f ns behind a %s at (%.1f, %.1f) um, launching at %.3f ns" \
      $leaf [llength $names] $worst [string map {sky130_fd_sc_hd__ ""} $skew_cell] {*}$location $launch]
  }
  if { $skew_index > 0 } {
    global_connect
    report_figures "Useful skew"
  }
}

# Setup repair would otherwise remove the buffers that repair_design has
# just inserted (358 in a trial), leaving their nets' slew misses behind
set ::env(SKIP_BUFFER_REMOVAL) 1
# The nets that the repair changes are timed by placement estimates, which
# came out 0.25 ns optimistic once routed (setup -0.256 ns estimated, -0.507
# ns routed, run top_eco_pass), so setup is repaired to a margin of 0.3 ns.
set ::env(SETUP_SLACK_MARGIN) 0.3
set setup_options {}
if { [info exists ::env(ECO_SKIP_BUFFERING)] } {
  lappend setup_options -skip_buffering
}
repair_timing_helper -setup {*}$setup_options
# Hold repaired to +0.050 ns at ff on estimates came out at -0.027 ns
# routed in the test modes (run top_eco2_pass), so the ECO repairs hold to
# a margin of 0.1 ns.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold
# Timing repair leaves some nets over their limits: in a second pass on the
# trial ECO's routed top, hold repair gave input164 (apb_paddr[3]'s port
# buffer) a clkdlybuf4s15_1, whose net then stood at 0.87 ns by estimate
# and 1.04 ns routed, and 12 nets were over a limit before routing. Those
# nets get repair_design again, the others held.
#
# The nets that timing repair made or changed are timed by estimates, which
# came out optimistic once routed: in a fourth pass on the trial build of
# commit 94466ad, dispatcher nets left at up to 0.75 ns by estimate routed
# to 0.80 ns at ss. Those whose estimated slew or load passes 80% of a limit
# get repair_design too, whose margins then apply.
proc near_limit { net fraction } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 6
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if { [llength $line] >= 4 && [string is double -strict [lindex $line 1]]
         && [string is double -strict [lindex $line 2]] && [lindex $line 1] > 0
         && [lindex $line 2] > $fraction * [lindex $line 1] } {
      return 1
    }
  }
  return 0
}
set late_nets [find_violating_nets]
set near 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [dict exists $late_nets [$net getName]] } {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $terms $name] || [dict get $terms $name] != [net_terms $net]}]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if { ![dict exists $masters $inst] || [dict get $masters $inst] != [[[$iterm getInst] getMaster] getName] } {
        set changed 1
        break
      }
    }
  }
  if { $changed && [near_limit [get_nets $name] 0.8] } {
    dict set late_nets $name 1
    incr near
  }
}
utl::info FLW 817 "[dict size $late_nets] nets over a slew or capacitance limit after timing repair,\
  $near of them changed nets over 80% of one"
if { [dict size $late_nets] > 0 } {
  repair_nets $late_nets
}

# Drivers of the nets still over a limit
# In the last pass (ECO_USEFUL_SKEW), a net that repair_design leaves over a
# slew or capacitance limit, or that it leaves over 90% of one among the
# nets repaired above, gets its driver sized up within its own function
# (the cell name's stem, dont-use cells excepted), one drive strength at a
# time, until the net's worst pin falls within 90% of its limit on this
# pass's timing, or the strongest size stands. In run top_eco4_pass the last
# pass left one pin over its slew limit before routing, and sign-off read
# u_dispatch/u_wind/wire2535/A at 0.859 ns against 0.75 ns at ss, on net
# disp_bd_rdata1[11] from _734_. The change is a resize in place, so the
# legaliser and the reroute below take it like any other resized cell.
proc limit_ratio { net } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 6
  set report [sta::redirect_string_end]
  set worst 0.0
  foreach line [split $report "\n"] {
    if { [llength $line] >= 4 && [string is double -strict [lindex $line 1]]
         && [string is double -strict [lindex $line 2]] && [lindex $line 1] > 0 } {
      set worst [expr {max($worst, [lindex $line 2] / [lindex $line 1])}]
    }
  }
  return $worst
}

proc dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Returns the number of cells resized
proc upsize_driver { net_name target } {
  set net [get_nets $net_name]
  set resized 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master  [[$db_inst getMaster] getName]
    if { [[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]
         || ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $master - stem size] } {
      continue
    }
    set sizes [dict create]
    foreach lib_cell [get_lib_cells -quiet */${stem}_*] {
      set name [get_name $lib_cell]
      if { [regexp "^${stem}_(\[0-9\]+)\$" $name - strength] && $strength > $size && ![dont_use $name] } {
        dict set sizes $strength $name
      }
    }
    set before [limit_ratio $net]
    foreach strength [lsort -integer [dict keys $sizes]] {
      if { [limit_ratio $net] <= $target } {
        break
      }
      replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] \
        [lindex [get_lib_cells */[dict get $sizes $strength]] 0]
      incr resized
    }
    utl::info FLW 819 [format "%s: driver %s from %s to %s, %.2f to %.2f of its limit" \
      $net_name [$db_inst getName] [string map {sky130_fd_sc_hd__ ""} $master] \
      [string map {sky130_fd_sc_hd__ ""} [[$db_inst getMaster] getName]] $before [limit_ratio $net]]
  }
  return $resized
}

if { [info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW) } {
  set left_nets [find_violating_nets]
  dict for {name -} $late_nets {
    if { [[ord::get_db_block] findNet $name] != "NULL" && [limit_ratio [get_nets $name]] > 0.9 } {
      dict set left_nets $name 1
    }
  }
  set resized 0
  dict for {name -} $left_nets {
    incr resized [upsize_driver $name 0.9]
  }
  utl::info FLW 834 "[dict size $left_nets] nets over a limit or over 90% of one after repair,\
    $resized size steps on their drivers"
}
foreach net $pll_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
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
# The routed top already holds one tie cell (u_lane0_10) abutting an antenna
# diode that the route stage legalised without the tie cell's padding. The
# legaliser's closing check and check_placement then fail on that pair,
# which the ECO does not move. Padding is a routing aid and not a rule of
# the layout, so the legaliser's failure of exactly that check is noted and
# legality is checked without padding.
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

write_db $::env(RESULTS_DIR)/${eco_stem}_unrouted.odb
