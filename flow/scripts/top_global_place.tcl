# ==============================================================================
# top_global_place.tcl    Supply pins and clock buffers after placement
# ==============================================================================

source [file join [file dirname [info script]] top_antenna.tcl]
source [file join [file dirname [info script]] supply_connect.tcl]

# Pixel clock mux beside the PLL
# The mux starts the clk_pix tree. Left to the placer it sat by the clock and
# reset control at the south edge, and the PLL's clock crossed the die through
# four repair buffers (1.7 ns at ss) before the tree began. Detailed
# placement legalises it just east of the PLL's halo, level with clk_out.
source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_box [[[$block findInst u_pll] findITerm clk_out] getBBox]
set mux     [$block findInst u_clkrst/u_clk_pix_mux/u_cell]
set mux_x   [expr {round(([lindex $floorplan_pll_keepout 2] + 2.0) * $dbu)}]
set mux_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED
utl::info FLW 930 "Pixel clock mux moved to ([expr {$mux_x / double($dbu)}], [expr {$mux_y / double($dbu)}]) um"
