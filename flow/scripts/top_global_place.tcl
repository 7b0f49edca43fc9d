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

# SRAM read capture beside the macro
# An SRAM's read data appear after the falling edge and are captured at the
# next rising edge (rast_sram_512x32.sv), so half a cycle is all they have.
# Left to the placer, the capture registers follow their far loads: on
# main's floorplan u_tile_list/rdata1 stood about 3 mm from its macro, the
# read data crossed it through 15 repeaters, and setup missed by 1.27 ns at
# ss after the second ECO pass (run top_columns_route). Each macro output's
# cone up to its capture register (the enable's gates and the register,
# cells of the wrapper only) therefore moves to just outside the macro's
# edge beside its pin, and detailed placement legalises it there. The
# registers' far loads have the whole cycle.
set capture_moved 0
set capture_pins  0
foreach macro [$block getInsts] {
  if { ![string match sky130_sram_* [[$macro getMaster] getName]] } {
    continue
  }
  set wrapper [file dirname [$macro getName]]
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { ![regexp {^dout[01]\[[0-9]+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    incr capture_pins
    lassign [$iterm getAvgXY] - x y
    # Nearest macro edge, and a point 12 um outside it beside the pin
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 12 * $dbu}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 12 * $dbu}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 12 * $dbu}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 12 * $dbu}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - target_x target_y
    # The cone from the pin to the first register, within the wrapper
    set cone {}
    set nets [list [$iterm getNet]]
    for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if { ![$load isInputSignal] || [$inst getName] eq [$macro getName]
               || ![string match $wrapper/* [$inst getName]] || [lsearch -exact $cone $inst] >= 0 } {
            continue
          }
          lappend cone $inst
          if { ![[$inst getMaster] isSequential] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    foreach inst $cone {
      set master [$inst getMaster]
      $inst setLocation [expr {round($target_x - [$master getWidth] / 2)}] \
                        [expr {round($target_y - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      incr capture_moved
    }
  }
}
utl::info FLW 929 "SRAM read capture: $capture_moved cells moved beside $capture_pins macro output pins"
