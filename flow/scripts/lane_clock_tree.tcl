# ==============================================================================
# lane_clock_tree.tcl    Lane clk_pix root, tree nets and branch balance
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root buffer at the pin
# ------------------------------------------------------------------------------

# The SDC's buf_4 driver on clk_pix drove 0.11 pF of wire to four tree roots
# and cost 0.37 ns with a 0.49 ns slew before the first buffer (run
# lane_full_pass). A buffer beside the pin takes that wire instead. It is a
# buf_16, since the builder skips a net that a clock buffer already drives
# (CTS-0105).
set pin_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core    [$block getCoreArea]
set row_y   [expr {[$core yMin] / double($dbu)}]

# insert_buffer adds a number to the names it is given.
set root [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets clk_pix] \
            -location [list $pin_x $row_y] -buffer_name clk_pix_root -net_name clk_pix_tree]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus FIRM
set tree_net [[$root findITerm X] getNet]

set root_box [$root getBBox]
utl::info FLW 951 [format "%s at (%.2f, %.2f) um drives %s" [$root getName] \
  [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}] [$tree_net getName]]

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------

# The builder is given the root buffer's net and every clock gate's output.
# Left unlisted, the root buffer would be moved to the centre of its sinks,
# and with -clk_nets the builder no longer finds the gated nets by itself.
#
# The clock gates stay where placement put them. The solver's stage gates
# sit near the middle of the lane, up to 490 um from their registers, and
# with every gate moved to the centroid of its registers the latest branch
# mean rose from 3.75 to 3.89 ns at the slow corner.
set tree_nets [list $tree_net]
foreach inst [$block getInsts] {
  if { [string match *__sdlclkp_* [[$inst getMaster] getName]] } {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# Every register clock pin must lie on one of them
set missed 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    if { [lsearch -exact $tree_nets $net] < 0 } {
      utl::warn FLW 952 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] gets no tree"
      incr missed
    }
  }
}
if { $missed > 0 } {
  utl::error FLW 953 "$missed clock pins lie on nets without a tree"
}

set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
utl::info FLW 954 "Clock trees on [llength $tree_names] nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_names " "]]]

# ------------------------------------------------------------------------------
# Branch balance after the tree
# ------------------------------------------------------------------------------

# The builder balances each listed net on its own. Its branch means ran from
# 2.47 ns (ungated registers) to 3.75 ns (the solver's stage gates) at the
# slow corner. cts_repair.tcl calls ::lane_tree::balance before timing
# repair. Every branch that is early by more than the smallest delay cell
# gets one ahead of its head pin (the gate's CLK, or the register tree's
# first buffer), for up to four passes.
namespace eval ::lane_tree {
  # Delay at the slow corner with the late derate, into one light load
  variable delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.47
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.33
    sky130_fd_sc_hd__clkbuf_1        0.15
  }
  variable passes    4
  variable slew_limit 0.20
}

# Gate instance behind a clock net, or "" for the ungated tree
proc ::lane_tree::net_gate { net } {
  variable gate_of
  set name [$net getName]
  if { [info exists gate_of($name)] } {
    return $gate_of($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match *__sdlclkp_* [[$inst getMaster] getName]] } {
      set gate [$inst getName]
    } else {
      set input [$inst findITerm A]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set gate [net_gate [$input getNet]]
      }
    }
  }
  set gate_of($name) $gate
  return $gate
}

# Mean late register arrival of each branch, in ns
proc ::lane_tree::branch_arrivals {} {
  variable gate_of
  variable gate_pins
  array unset gate_of
  set gate_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        dict set gate_pins [[sta::sta_to_db_inst $cell] getName] $pin
      }
    }
  }

  set found {}
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set late ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if { [lindex $key 2] eq "rise" && ($late eq "" || $time > $late) } {
        set late $time
      }
    }
    if { $late eq "" } {
      continue
    }
    set branch [net_gate [$iterm getNet]]
    if { $branch eq "" } {
      set branch ungated
    }
    if { [dict exists $found $branch] } {
      lassign [dict get $found $branch] sum count
    } else {
      lassign {0.0 0} sum count
    }
    dict set found $branch [list [expr {$sum + $late * 1e9}] [expr {$count + 1}]]
  }
  return [dict map {branch total} $found { expr {[lindex $total 0] / [lindex $total 1]} }]
}

proc ::lane_tree::head_pin { branch } {
  variable gate_pins
  if { $branch ne "ungated" } {
    return [dict get $gate_pins $branch]
  }
  set heads [get_pins -quiet clkbuf_regs_0_*/A]
  if { [llength $heads] != 1 } {
    utl::error FLW 955 "Expected one register tree head buffer, found [llength $heads]"
  }
  return $heads
}

# Registers on branch buffers
# The builder leaves some registers on the H-tree's branch buffers beside
# their leaf buffers. Those nets carried up to 0.32 pF and gave 0.50 ns of
# slew at the slow corner (0.34 ns at typical) and a clock one stage early.
# Such registers get leaf buffers of their own, one to each 60 um square.
# The limit of 0.20 ns at the slow corner stands for about 0.135 ns at
# typical, under the sign-off limit of 0.150 ns.
proc ::lane_tree::split_slow_leaves {} {
  variable slew_limit
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $slew_limit } {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  dict for {name net} $nets {
    set groups {}
    foreach pin [get_pins -of_objects $net] {
      if { [dict exists $registers [get_full_name $pin]] } {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend groups [list [expr {int($x / 60)}] [expr {int($y / 60)}]] [list $pin $x $y]
      }
    }
    dict for {square members} $groups {
      set loads {}
      set x 0.0
      set y 0.0
      foreach member $members {
        lassign $member pin px py
        lappend loads $pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set count [llength $loads]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -load_pins $loads \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clkbuf_split -net_name clk_split
      incr added
    }
  }
  utl::info FLW 958 "$added leaf buffers on [dict size $nets] clock nets over $slew_limit ns of register pin slew"
  estimate_parasitics -placement
}

proc ::lane_tree::balance {} {
  variable delay_cells
  variable passes
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  split_slow_leaves

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # The target stays at the first pass's latest mean. Taken afresh each
  # pass, it crept up with every overshoot (3.71 to 3.87 ns in four passes).
  set means  [branch_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added  0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    utl::info FLW 956 [format "Pass %d: %d branches, means %.3f to %.3f ns, target %.3f ns" \
      $pass [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $target]
    set inserted 0
    dict for {branch mean} $means {
      set gap [expr {$target - $mean}]
      set cell ""
      dict for {master delay} $delay_cells {
        if { $delay <= $gap } {
          set cell $master
          break
        }
      }
      if { $cell eq "" } {
        continue
      }
      set head [head_pin $branch]
      set box [[[sta::sta_to_db_pin $head] getInst] getBBox]
      set here [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins $head \
        -location $here -buffer_name clk_delay -net_name clk_delayed
      incr inserted
    }
    incr added $inserted
    if { $inserted == 0 } {
      break
    }
    estimate_parasitics -placement
    set means [branch_arrivals]
  }
  utl::info FLW 957 [format "%d clock delay cells, branch means %.3f to %.3f ns" $added \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
