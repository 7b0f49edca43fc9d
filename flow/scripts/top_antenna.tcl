# ==============================================================================
# top_antenna.tcl    Reference clock buffer beside the ref_clk port
# ==============================================================================

# Reference clock driver
# ref_clk ran from its port round the PLL's halo to the pin on met4, with
# only the PLL's gate on the net and no diffusion, and reached a side area
# ratio of 719 against 400. A clock buffer beside the port drives that wire
# instead, and its output diffusion raises the limit to about 2,900. The
# wire from the port to the buffer is a few microns long. The buffer is held
# dont_touch so that repair neither removes nor resizes it, and its supply
# pins are connected first, since global_connect skips dont_touch cells.
source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set port     [$block findBTerm ref_clk]
set pll_pin  [[$block findInst $floorplan_pll] findITerm ref_clk]
if { [$pll_pin getNet] != [$port getNet] } {
  utl::error FLW 960 "ref_clk does not reach the PLL pin directly"
}

set port_box [$port getBBox]
set x [expr {[lindex $floorplan_core 0] + 1.0}]
set y [expr {[$port_box yMin] / double($dbu)}]
set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins u_pll/ref_clk] \
  -buffer_name ref_clk_driver -net_name ref_clk_pll -location [list $x $y]]

set inst [sta::sta_to_db_inst $driver]
$inst setPlacementStatus PLACED
global_connect
$inst setDoNotTouch 1
lassign [$inst getLocation] inst_x inst_y
utl::info FLW 961 "ref_clk driven from [$inst getName] at ([expr {$inst_x / double($dbu)}], [expr {$inst_y / double($dbu)}]) um"
