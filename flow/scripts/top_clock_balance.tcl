# ==============================================================================
# top_clock_balance.tcl    Delay the pclk tree to the clk_pix registers
# ==============================================================================

# In the test modes test_clk reaches the pclk tree through a mux beside its
# pin on the south edge, and the clk_pix tree only after crossing the die to
# the mux beside the PLL. Every path between the two domains is then a
# same-clock capture path with the pclk side several ns early. Clock delay
# buffers behind the pclk mux take its registers to the mean test_clk
# arrival of the clk_pix registers at the slow corner, and hold repair
# mends the rest. In functional mode pclk is asynchronous to clk_pix and its
# port budgets follow its tree.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::branch_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set test [dict get $latencies test_clk]
  set means {}
  foreach clock {pclk clk_pix} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      if { [dict exists $test $pin] } {
        set total [expr {$total + [dict get $test $pin slow]}]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 941 "No $clock register is clocked by test_clk"
    }
    dict set means $clock [expr {$total / $count}]
  }
  return $means
}

set block     [ord::get_db_block]
set mux       [$block findInst u_clkrst/u_clk_apb_mux/u_cell]
set box       [$mux getBBox]
set dbu       [$block getDbUnitsPerMicron]
set mux_place [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

set means [::branch_means]
utl::info FLW 942 [format "test_clk mean arrival at slow: pclk registers %.3f ns, clk_pix registers %.3f ns" \
  [expr {[dict get $means pclk] * 1e9}] [expr {[dict get $means clk_pix] * 1e9}]]

# One buffer at a time until the next would overshoot
set step   0.0
set added  0
while { $added < 40 } {
  set gap [expr {([dict get $means clk_pix] - [dict get $means pclk]) * 1e9}]
  if { $gap < 0.5 * $step || $gap < 0.1 } {
    break
  }
  set net [get_nets -of_objects [get_pins u_clkrst/u_clk_apb_mux/u_cell/X]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net $net -location $mux_place \
    -buffer_name pclk_delay_$added -net_name pclk_delayed_$added
  incr added
  estimate_parasitics -placement
  set before [dict get $means pclk]
  set means [::branch_means]
  set step [expr {([dict get $means pclk] - $before) * 1e9}]
}
utl::info FLW 943 [format "%d clock delay buffers behind the pclk mux: pclk registers %.3f ns, clk_pix registers %.3f ns" \
  $added [expr {[dict get $means pclk] * 1e9}] [expr {[dict get $means clk_pix] * 1e9}]]

source [file join [file dirname [info script]] cts_repair.tcl]
