# ==============================================================================
# top_clock_views.tcl    Netlist and estimated parasitics for the tree-stage check
# ==============================================================================

# Slow views of every cell, so that the estimate sees each pin
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $root/views/disp_pll_ss.lib
read_liberty $root/build/flow/views/rast_lane/rast_lane_slow.lib
read_db $::env(TREE_DB)

# The netlist keeps every cell, diodes and taps included, since the lane's
# SPEF names the diodes' nets
write_verilog $::env(TREE_NETLIST)

# The flow's own wire estimate (set_wire_rc -clock on met3)
if { [info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) != "" } {
  source $::env(TREE_RC)
  estimate_parasitics -placement -spef_file $::env(TREE_SPEF)
}

# The estimate leaves out a net driven by a macro output (pll_clk from the
# PLL to the clk_pix mux), which the flat check then finds unannotated. Each
# such net is added as one lumped wire of its half perimeter on the clock
# layer of the same rules.
if { [info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) != "" } {
  set rules [read [set file [open $::env(TREE_RC)]]]
  close $file
  regexp -line {^set_wire_rc -clock -layer (\S+)} $rules -> layer
  regexp -line "^set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $rules -> cap_per_um res_per_um

  set written {}
  foreach line [split [exec grep {^\*D_NET } $::env(TREE_SPEF)] \n] {
    if { [regexp {^\*D_NET (\S+)} $line -> name] } {
      dict set written [string map {\\ {}} $name] 1
    }
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set spef  [open $::env(TREE_SPEF) a]
  set added 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $written [string map {\\ {}} [$net getName]]] } {
      continue
    }
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
      set role [expr {[$iterm isOutputSignal] ? "O" : "I"}]
      lappend pins [list "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]" $role]
    }
    if { [llength $pins] < 2 || [llength [$net getBTerms]] } {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set name [$net getName]
    set cap  [expr {$length * $cap_per_um}]
    puts $spef "\n*D_NET $name $cap\n*CONN"
    foreach pin $pins {
      puts $spef "*I [lindex $pin 0] [lindex $pin 1]"
    }
    puts $spef "*CAP\n1 $name:0 $cap\n*RES"
    set index 1
    foreach pin $pins {
      puts $spef "$index [lindex $pin 0] $name:0 [expr {[lindex $pin 1] == "O" ? $length * $res_per_um : 0.0001}]"
      incr index
    }
    puts $spef "*END"
    incr added
  }
  close $spef
  utl::info FLW 966 "Lumped wires added for $added nets that the estimate left out"
}
