# ==============================================================================
# top_clock_trunk.tcl    Separate clk_pix branches for the lanes and the rest
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]

# The lanes add 2.6 to 3.9 ns of their own tree behind their clock pins. On
# one tree with the top's registers, their pins were clocked with those
# registers and their flops 3 ns after them. The clk_pix root is therefore
# split behind the mux into a lane branch and a register branch, and the
# tree builder is given the branch nets, so that it leaves the split alone.
# clk_pix_out stays on the root.
set block [ord::get_db_block]
set mux   [$block findInst u_clkrst/u_clk_pix_mux/u_cell]
set box   [$mux getBBox]
set dbu   [$block getDbUnitsPerMicron]
set here  [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# The branch roots are buf_16, since the builder skips a net that a clock
# buffer already drives (CTS-0105) and then leaves it without a tree.
# The loads are taken as timing objects, since odb names carry escapes that
# get_pins reads differently.
set lane_pins {}
set register_pins {}
set root_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]] \
                  -filter "direction == input"]

# The buffers from the root to clk_pix_out. Sent to the register branch with
# the registers, they took clk_pix_out to a leaf at the west edge, 8.4 ns
# after the PLL pin (run top_routed_pass).
set exit_cells {}
set exit_net [[$block findBTerm clk_pix_out] getNet]
while { $exit_net != "NULL" } {
  set driver "NULL"
  foreach iterm [$exit_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [$driver getName] == "u_clkrst/u_clk_pix_mux/u_cell" } {
    break
  }
  lappend exit_cells [$driver getName]
  set exit_net "NULL"
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set exit_net [$iterm getNet]
    }
  }
}

foreach pin $root_loads {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] == "rast_lane" } {
    lappend lane_pins $pin
  } elseif { [lsearch -exact $exit_cells [get_full_name $cell]] >= 0 } {
    utl::info FLW 939 "clk_pix_out stays on the root through [get_full_name $cell]"
  } else {
    lappend register_pins $pin
  }
}
utl::info FLW 931 "clk_pix root: [llength $lane_pins] lane pins, [llength $register_pins] other pins"
if { [llength $lane_pins] != 4 } {
  utl::error FLW 932 "Expected the four lane clock pins on the clk_pix root"
}

insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]] \
  -load_pins $lane_pins -location $here \
  -buffer_name clk_pix_lane_root -net_name clk_pix_lanes
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]] \
  -load_pins $register_pins -location $here \
  -buffer_name clk_pix_register_root -net_name clk_pix_registers

# The root keeps the two branch buffers and clk_pix_out
set left [llength [get_pins -of_objects [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]] \
                     -filter "direction == input"]]
if { $left != 3 } {
  utl::error FLW 936 "clk_pix root keeps $left cell inputs, not the two branch buffers and clk_pix_out"
}

# Nets that get a tree
# The two branches, pclk behind its mux and every gated clock.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match clk_pix_*_root* [$inst getName]] } {
    lappend tree_nets [[$inst findITerm X] getNet]
  } elseif { [$inst getName] == "u_clkrst/u_clk_apb_mux/u_cell" } {
    lappend tree_nets [[$inst findITerm X] getNet]
  } elseif { [string match *__sdlclkp_* $master] } {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# Every clock input must sit on one of them. ref_clk reaches the PLL alone
# and needs no tree.
set missed 0
foreach inst [$block getInsts] {
  if { [$inst getName] == "u_pll" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    if { [lsearch -exact $tree_nets $net] < 0 } {
      utl::warn FLW 933 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] gets no tree"
      incr missed
    }
  }
}
if { $missed > 0 } {
  utl::error FLW 934 "$missed clock pins lie on nets without a tree"
}

set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
utl::info FLW 935 "Clock trees on [llength $tree_names] nets"
# The builder splits -clk_nets at spaces and looks the names up as odb writes
# them, escapes included, so the names go in as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_names " "]]]

# Lockup latch nets
# The stitcher named each lockup latch's output net after the latch, and a
# SPEF node such as scan_lockup_2:0 then reads as the latch's pin, so the
# nets are renamed before any parasitics are written.
foreach net [$block getNets] {
  set name [$net getName]
  if { [regexp {^scan_lockup_\d+$} $name] && [$block findInst $name] != "NULL" } {
    $net rename "${name}_q"
    utl::info FLW 937 "Net $name renamed ${name}_q"
  }
}
