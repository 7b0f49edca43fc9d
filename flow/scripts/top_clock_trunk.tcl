# ==============================================================================
# top_clock_trunk.tcl    Placed clk_pix trunk, taps and leaf nets
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] trunk_geometry.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]

set block [ord::get_db_block]
set ::trunk_dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# At the slow corner a buf_16 stage costs about 0.3 ns and each millimetre
# that it drives about 0.25 ns more, so the trunk stages stand up to 1.3 mm
# apart (0.5 ns a millimetre, 0.5 ns of slew). buf_16 is 70 ps a stage
# faster than clkbuf_16 there, so the trunk, feeds and taps use it. A tap
# within the stub length of its node is driven by the node itself. The
# trunk stage reach chooses each tap's node (see trunk_nearest). Below each tap the leaves are those of the
# lane's tree: a clkbuf_8 for at most twelve registers, or a clock gate,
# cloned as sdlclkp_4, for at most seven, within cluster_span of half
# perimeter; a tap drives at most tap_fanout of them within tap_span.
set trunk_cell   sky130_fd_sc_hd__buf_16
set feed_cell    sky130_fd_sc_hd__buf_16
set tap_cell     sky130_fd_sc_hd__buf_16
set lane_cell    sky130_fd_sc_hd__clkbuf_16
set leaf_cell    sky130_fd_sc_hd__clkbuf_8
set gate_cell    sky130_fd_sc_hd__sdlclkp_4
set span         1300.0
set node_fanout  8
set stub         50.0
set leaf_size    12
set gate_size    7
set cluster_span 100.0
set smallest_cluster 4
set tap_fanout   10
set tap_span     300.0
set ::trunk_stage_reach 700.0

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc ::trunk_um {value} {
  return [expr {$value / double($::trunk_dbu)}]
}

proc ::trunk_box {inst} {
  set box [$inst getBBox]
  return [list [::trunk_um [$box xMin]] [::trunk_um [$box yMin]] [::trunk_um [$box xMax]] [::trunk_um [$box yMax]]]
}

set mux     [$block findInst u_clkrst/u_clk_pix_mux/u_cell]

# The clk_pix mux drives every trunk. As mux2_4 it took 0.55 ns at ss to
# its output with 0.35 to 0.48 ns of slew; mux2_8 is the same function at
# twice the drive, and detailed placement makes room for it.
$mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]

# ref_clk reaches the PLL from the west edge through the buffer that
# top_antenna.tcl put beside its port and holds dont_touch. As clkbuf_4
# over 300 um it gave the PLL's ref_clk pin 172 ps of slew at tt (run
# top_gate_pclk), against 150 ps, so it drives as clkbuf_16 from here on.
set ref_driver [[[[$block findInst u_pll] findITerm ref_clk] getNet] getFirstOutput]
if { $ref_driver eq "NULL" || ![string match ref_clk_driver* [[$ref_driver getInst] getName]] } {
  utl::error FLW 973 "The PLL's ref_clk pin is not driven by the buffer of top_antenna.tcl"
}
set ref_driver [$ref_driver getInst]
$ref_driver setDoNotTouch 0
$ref_driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
$ref_driver setDoNotTouch 1
utl::info FLW 974 "ref_clk driver [$ref_driver getName] sized to clkbuf_16"
set mux_box [::trunk_box $mux]
set ::trunk_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::trunk_macros [::trunk_box $inst]
  }
}

# The lanes stand in a 2 x 2 cluster with its clock pins facing the vertical
# channel. The lane trunk runs from the root east along the north strip to
# the channel and down it to the cluster's centre, where four arm buffers
# drive equal arms to the lane pins. The register trunk runs down the strip
# west of the cluster to the spine, midway between the north SRAM row and
# the cluster, and east along it, with a branch east along the north strip.
# Taken down the channel, it reached the spine 0.8 mm later.
source $::env(FLOORPLAN_DATA)
set sram_top 0.0
foreach inst [$block getInsts] {
  if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
    set sram_top [expr {max($sram_top, [lindex [::trunk_box $inst] 3])}]
  }
}
lassign $floorplan_cluster cluster_x0 cluster_y0 cluster_x1 cluster_y1
lassign $floorplan_cluster_centre centre_x centre_y
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
set channel_x  [expr {([lindex $floorplan_vertical_channel 0] + [lindex $floorplan_vertical_channel 1]) / 2.0}]
set spine_y    [expr {($sram_top + $cluster_y0) / 2.0}]
set root_point [list [lindex $mux_box 2] [lindex $mux_box 1]]
set strip_y    [lindex $root_point 1]
utl::info FLW 960 [format "clk_pix trunks down the channel at x %.1f um, spine at y %.1f um, north strip at y %.1f um" \
  $channel_x $spine_y $strip_y]

# A buffer that would land on a macro or its 5 um margin is moved to the
# nearest edge outside it, since legalisation would push it further away.
proc ::trunk_clear {point} {
  return [::trunk_clear_of $point $::trunk_macros]
}


# ------------------------------------------------------------------------------
# Root loads
# ------------------------------------------------------------------------------

set ::trunk_root [get_nets -of_objects [get_pins u_clkrst/u_clk_pix_mux/u_cell/X]]

# The buffers from the root to clk_pix_out stay on the root, so that the
# port gets its own short branch beside the mux.
set exit_cells {}
set exit_net [[$block findBTerm clk_pix_out] getNet]
while { $exit_net != "NULL" } {
  set driver "NULL"
  foreach iterm [$exit_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [$driver getName] == [$mux getName] } {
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

# The placer's port buffer on clk_pix_out is a clkdlybuf4s15_1 like every
# port buffer, and took 0.41 ns of the 1.198 ns that the tree-stage gate
# read for clk_pix_out in run top_gate_columns (placement estimates, ss).
# Clock cells in the exit branch drive as clkbuf_4 from here on: the port's
# 0.01 pF and a few microns of wire need no more, and its input loads the
# root little.
foreach name $exit_cells {
  set inst [$block findInst $name]
  if { [string match *clkdlybuf* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    utl::info FLW 938 "clk_pix_out exit cell $name sized to clkbuf_4"
  }
}

set lane_pins     {}
set sram_pins     {}
set gate_pins     {}
set register_pins {}
foreach pin [get_pins -of_objects $::trunk_root -filter "direction == input"] {
  set iterm  [sta::sta_to_db_pin $pin]
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] - x y
  set entry  [list $pin [::trunk_um $x] [::trunk_um $y] $inst]
  if { $master == "rast_lane" } {
    lappend lane_pins $entry
  } elseif { [string match sky130_sram_* $master] } {
    lappend sram_pins $entry
  } elseif { [string match *__sdlclkp_* $master] } {
    lappend gate_pins $entry
  } elseif { [lsearch -exact $exit_cells [$inst getName]] >= 0 } {
    utl::info FLW 939 "clk_pix_out stays on the root through [$inst getName]"
  } elseif { [[$inst getMaster] isSequential] } {
    lappend register_pins $entry
  } else {
    utl::error FLW 961 "clk_pix root load [$inst getName] ($master) is no register, gate, macro or exit buffer"
  }
}
utl::info FLW 931 [format "clk_pix root: %d lane pins, %d SRAM pins, %d clock gates, %d registers" \
  [llength $lane_pins] [llength $sram_pins] [llength $gate_pins] [llength $register_pins]]
if { [llength $lane_pins] != 4 } {
  utl::error FLW 932 "Expected the four lane clock pins on the clk_pix root"
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------

# As in the lane, every top register is two cells from its tap: a leaf
# buffer beside its cluster, or for a gated register its clock gate, cloned
# for each cluster. The tree builder put two or three levels below each tap
# and 1.0 to 1.8 ns below the two gates of 560 registers (trial on the
# placement of run top_gate_branch).
set free {}
foreach entry $register_pins {
  lassign $entry pin x y
  lappend free [list [sta::sta_to_db_pin $pin] $x $y]
}
set gated {}
foreach entry $gate_pins {
  set gate [lindex $entry 3]
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] eq $gate } {
      continue
    }
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || ![[[$iterm getInst] getMaster] isSequential] } {
      utl::error FLW 968 "[$gate getName] drives [[$iterm getInst] getName], which is no register"
    }
    lappend members [list $iterm {*}[::ctree_centre $iterm]]
  }
  dict set gated [$gate getName] $members
}

set root_db   [sta::sta_to_db_net $::trunk_root]
set leaf_pins {}
set leaf_nets {}
set leaf_count 0
set clone_count 0
foreach {name members} [concat [list free $free] $gated] {
  set size [expr {$name eq "free" ? $leaf_size : $gate_size}]
  set first 1
  foreach cluster [::ctree_clusters $members $size $cluster_span $smallest_cluster] {
    lassign [::trunk_clear [::ctree_mean $cluster]] x y
    if { $name eq "free" } {
      set driver [::ctree_cell $leaf_cell clk_pix_leaf_$leaf_count $x $y]
      set net    [::ctree_net clk_pix_leaf_${leaf_count}_net]
      set input  [$driver findITerm A]
      [$driver findITerm X] connect $net
      incr leaf_count
    } elseif { $first } {
      # The gate keeps its first cluster and moves to it
      set driver [$block findInst $name]
      $driver swapMaster [[ord::get_db] findMaster $gate_cell]
      set net    [[$driver findITerm GCLK] getNet]
      set input  [$driver findITerm CLK]
      $input disconnect
      $driver setLocation [expr {[::ctree_dbu $x] - [[$driver getMaster] getWidth] / 2}] \
                          [expr {[::ctree_dbu $y] - [[$driver getMaster] getHeight] / 2}]
      set first 0
    } else {
      set original [$block findInst $name]
      set driver [::ctree_cell $gate_cell clk_gate_clone_$clone_count $x $y]
      set net    [::ctree_net clk_gate_clone_${clone_count}_net]
      foreach pin {GATE SCE} {
        [$driver findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set input  [$driver findITerm CLK]
      [$driver findITerm GCLK] connect $net
      incr clone_count
    }
    foreach member $cluster {
      set iterm [lindex $member 0]
      if { [$iterm getNet] ne $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend leaf_pins [list $input $x $y]
    lappend leaf_nets $net
  }
}
utl::info FLW 969 "clk_pix leaves: $leaf_count leaf buffers for [llength $free] registers,\
  [llength $gate_pins] clock gates and $clone_count clones for\
  [tcl::mathop::+ 0 {*}[lmap members [dict values $gated] { llength $members }]] registers"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Each tap drives at most tap_fanout leaves within tap_span, from their
# middle. Each entry of ::trunk_taps is {kind input instance point}.
set ::trunk_taps {}
set ::trunk_tap_index 0

# insert_buffer ignores -net, with a warning, when it is given one load
proc ::trunk_insert {cell pins point name net_name} {
  set net [expr {[llength $pins] > 1 ? [list -net $::trunk_root] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$net -load_pins $pins -location [::trunk_clear $point] \
                -buffer_name $name -net_name $net_name]
  return [list [sta::sta_to_db_inst $buffer] [get_pins -of_objects $buffer -filter "direction == input"]]
}

proc ::trunk_tap {kind cell pins point} {
  set point [::trunk_clear $point]
  lassign [::trunk_insert $cell $pins $point clk_pix_tap_$::trunk_tap_index clk_pix_tapped_$::trunk_tap_index] inst input
  incr ::trunk_tap_index
  lappend ::trunk_taps [list $kind $input $inst $point]
}

foreach cluster [::ctree_clusters $leaf_pins $tap_fanout $tap_span 3] {
  set name clk_pix_tap_$::trunk_tap_index
  set tap  [::ctree_cell $tap_cell $name {*}[::trunk_clear [::ctree_mean $cluster]]]
  set net  [::ctree_net clk_pix_tapped_$::trunk_tap_index]
  [$tap findITerm A] connect $root_db
  [$tap findITerm X] connect $net
  foreach member $cluster {
    [lindex $member 0] connect $net
  }
  incr ::trunk_tap_index
  lappend ::trunk_taps [list registers [get_pins $name/A] $tap [::ctree_mean $cluster]]
}

# Each SRAM clock pin gets a tap just outside the face that it sits on
# (clk0 west, clk1 north in R0). The pin then sees a short wire and a sharp
# edge, against the 150 ps clock pin slew at tt.
foreach entry $sram_pins {
  lassign $entry pin x y inst
  lassign [::trunk_box $inst] x0 y0 x1 y1
  set faces [list [list [expr {$x - $x0}] [expr {$x0 - 8.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 8.0}] $y] \
                  [list [expr {$y - $y0}] $x [expr {$y0 - 8.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 8.0}]]]
  lassign [lindex [lsort -real -index 0 $faces] 0] - tap_x tap_y
  ::trunk_tap sram $lane_cell [list $pin] [list $tap_x $tap_y]
}
utl::info FLW 962 "clk_pix taps: [expr {[llength $::trunk_taps] - [llength $sram_pins]}] taps of leaves,\
  [llength $sram_pins] SRAM pins"

# ------------------------------------------------------------------------------
# Trunk nodes
# ------------------------------------------------------------------------------

# The register trunk is a tree of nodes no more than one span apart, each
# {x y parent}. A later branch starts at the node nearest its first point.
set ::trunk_nodes {}
proc ::trunk_branch {points} {
  set parent -1
  set best_distance 1e18
  lassign [lindex $points 0] x y
  set index 0
  foreach node $::trunk_nodes {
    set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
    if { $distance < $best_distance } {
      set parent $index
      set best_distance $distance
    }
    incr index
  }
  set length [::trunk_length $points]
  set pieces [expr {max(1, int(ceil($length / $::trunk_span)))}]
  set stops [lrange [::trunk_walk $points [expr {$length / $pieces}]] 0 [expr {$pieces - 1}]]
  lappend stops [lindex $points end]
  foreach stop [lrange $stops [expr {$parent < 0 ? 0 : 1}] end] {
    lappend ::trunk_nodes [list {*}$stop $parent]
    set parent [expr {[llength $::trunk_nodes] - 1}]
  }
}
set ::trunk_span $span
set ::trunk_stub $stub
set ::trunk_cluster $floorplan_cluster

# Each branch ends level with its easternmost tap
set spine_end 0.0
set strip_end 0.0
foreach tap $::trunk_taps {
  lassign [lindex $tap 3] x y
  if { $y > $cluster_y1 } {
    set strip_end [expr {max($strip_end, $x)}]
  } else {
    set spine_end [expr {max($spine_end, $x)}]
  }
}
# The west strip's trunk runs straight down from the root, beside the
# cluster, rather than in the strip's middle, 0.12 mm west of the root
set west_x [expr {min([lindex $root_point 0], $cluster_x0 - 15.0)}]
set halo_y [expr {($cluster_y1 + [lindex $floorplan_pll_keepout 1]) / 2.0}]
::trunk_branch [list $root_point [list $west_x $halo_y] [list $west_x $spine_y] \
                     [list [expr {max($spine_end, $channel_x)}] $spine_y]]
::trunk_branch [list $root_point [list [expr {max($strip_end, [lindex $root_point 0] + 100.0)}] $strip_y]]
utl::info FLW 963 "clk_pix register trunk: [llength $::trunk_nodes] nodes"

# The lane trunk: the same way down the channel to the centre, then one arm
# buffer for each lane pin at the centre
set lane_route [list $root_point [list $channel_x $strip_y] [list $channel_x $centre_y]]
set length [::trunk_length $lane_route]
set pieces [expr {int(ceil($length / $span))}]
set lane_nodes [lrange [::trunk_walk $lane_route [expr {$length / $pieces}]] 0 [expr {$pieces - 1}]]
lappend lane_nodes [lindex $lane_route end]

# ------------------------------------------------------------------------------
# Feeds
# ------------------------------------------------------------------------------

# A feed leaves its node along the spine to a gap between the macros that
# its vertical run crosses, turns north or south through that gap, and ends
# at the tap. The gap is the one that makes the feed shortest, and of two
# as short the one nearer the tap: taken nearest the tap alone, the feeds
# to the south-east registers went east of the SRAMs and back, 0.58 mm
# longer for one tap (trial on the placement of run top_gate_branch).
# Repeaters stand one span apart from the node on.
proc ::trunk_gap {x_from y_from y_to x_want} {
  set low  [expr {min($y_from, $y_to)}]
  set high [expr {max($y_from, $y_to)}]
  set walls {}
  foreach box $::trunk_macros {
    lassign $box x0 y0 x1 y1
    if { $y1 > $low && $y0 < $high } {
      lappend walls [list [expr {$x0 - 5.0}] [expr {$x1 + 5.0}]]
    }
  }

  # Overlapping macros merge into one wall
  set merged {}
  foreach wall [lsort -real -index 0 $walls] {
    if { [llength $merged] && [lindex $wall 0] <= [lindex $merged end 1] } {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $wall 1])}]
    } else {
      lappend merged $wall
    }
  }
  set edges [concat [list {-1e9 -1e9}] $merged [list {1e9 1e9}]]

  set best $x_want
  set best_cost {1e18 1e18}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set left  [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    # The lanes stand 29.9 um apart, which leaves a 20 um channel. It
    # carries the lane trunk, the north lanes' scan routes and the band
    # repeaters, and with the SRAMs east of the cluster some 100 feeds
    # through it overflowed it at global route, so feeds go round the
    # cluster instead
    if { $right - $left < 25.0 } {
      continue
    }
    foreach want [list $x_want $x_from] {
      set x [expr {max($left + 10.0, min($right - 10.0, $want))}]
      if { $right - $left < 20.0 } {
        set x [expr {($left + $right) / 2.0}]
      }
      set cost [list [expr {round(abs($x_from - $x) + abs($x - $x_want))}] [expr {abs($x - $x_want)}]]
      if { [lindex $cost 0] < [lindex $best_cost 0] || \
           ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1]) } {
        set best $x
        set best_cost $cost
      }
    }
  }
  return $best
}

# A node in the channel between the lanes serves no tap, since a feed from
# it would cross a lane. A tap takes the node that it reaches first: each
# trunk stage above the node counts as trunk_stage_reach of feed. Counted
# in stage times instead, the taps took the shallowest nodes and long
# feeds, 438 feed repeaters against 180 (trial on the placement of run
# top_gate_branch).
proc ::trunk_depth {index} {
  set depth 0
  while { [set index [lindex $::trunk_nodes $index 2]] >= 0 } {
    incr depth
  }
  return $depth
}

proc ::trunk_nearest {point} {
  lassign $point x y
  lassign $::trunk_cluster cluster_x0 cluster_y0 cluster_x1 cluster_y1
  set best 0
  set best_reach 1e18
  set index 0
  foreach node $::trunk_nodes {
    lassign $node node_x node_y
    if { $node_y > $cluster_y0 && $node_y < $cluster_y1 && $node_x > $cluster_x0 && $node_x < $cluster_x1 } {
      incr index
      continue
    }
    set gap_x  [::trunk_gap $node_x $node_y $y $x]
    set length [expr {abs($node_x - $gap_x) + abs($node_y - $y) + abs($gap_x - $x)}]
    set reach  [expr {$length + $::trunk_stage_reach * [::trunk_depth $index]}]
    if { $reach < $best_reach } {
      set best $index
      set best_reach $reach
    }
    incr index
  }
  return $best
}

# Every tap takes a feed from its nearest node
set feeds [lrepeat [llength $::trunk_nodes] {}]
foreach tap $::trunk_taps {
  set node [::trunk_nearest [lindex $tap 3]]
  lset feeds $node [concat [lindex $feeds $node] [list [list [list [lindex $tap 1]] [lindex $tap 3]]]]
}

# Each node's loads
set repeater_index 0
set repeaters {}
set node_loads [lrepeat [llength $::trunk_nodes] {}]
for {set n 0} {$n < [llength $::trunk_nodes]} {incr n} {
  lassign [lindex $::trunk_nodes $n] node_x node_y
  foreach feed [lindex $feeds $n] {
    lassign $feed load point
    lassign $point x y
    set gap_x [::trunk_gap $node_x $node_y $y $x]
    set path [list [list $node_x $node_y] [list $gap_x $node_y] [list $gap_x $y] [list $x $y]]
    set length [::trunk_length $path]
    if { $length <= $stub } {
      lset node_loads $n [concat [lindex $node_loads $n] $load]
      continue
    }

    # Repeaters from the tap end back to the node
    set stops [::trunk_walk $path $span]
    set downstream $load
    foreach stop [lreverse $stops] {
      set stop [::trunk_clear $stop]
      lassign [::trunk_insert $feed_cell $downstream $stop \
                 clk_pix_feed_$repeater_index clk_pix_feed_$repeater_index] inst input
      set downstream [list $input]
      incr repeater_index
      lappend repeaters $inst
    }
    lset node_loads $n [concat [lindex $node_loads $n] $downstream]
  }
}

# Register trunk buffers from the leaves of the node tree back to the root.
# Each node's wire from its parent ends on a through buffer for each of its
# children and on one head, which drives the node's branch buffers beside
# it. Each branch buffer drives at most node_fanout of one child's feeds
# and taps over a wire of its own beside the child's through wire. A
# child's feeds and taps go on its through buffer instead where the two
# together are at most node_fanout. The root's own feeds and taps hang on
# local buffers behind the root's head. So each through wire carries two
# or three loads, and the trunk to the farthest node stays fast: with the
# branch buffers on the through wires, up to seven loads a node, its
# stages took 0.66 to 0.74 ns at ss, and with local buffers behind each
# node's through wire and the feeds on the same wire as the next node,
# 0.68 to 0.79 ns (trials on the placements of run top_gate_branch and
# commit cf3348b).
set trunk_buffers {}
set node_inputs [lrepeat [llength $::trunk_nodes] {}]
set children    [lrepeat [llength $::trunk_nodes] {}]
for {set n 0} {$n < [llength $::trunk_nodes]} {incr n} {
  set parent [lindex $::trunk_nodes $n 2]
  if { $parent >= 0 } {
    lset children $parent [concat [lindex $children $parent] $n]
  }
}

# Loads in groups of at most node_fanout
proc ::trunk_groups {loads fanout} {
  set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  if { $count == 0 } {
    return {}
  }
  set size [expr {([llength $loads] + $count - 1) / $count}]
  set groups {}
  for {set share 0} {$share < $count} {incr share} {
    lappend groups [lrange $loads [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
  }
  return $groups
}

for {set n [expr {[llength $::trunk_nodes] - 1}]} {$n >= 0} {incr n -1} {
  lassign [lindex $::trunk_nodes $n] x y
  set inputs {}
  set offset 0
  set drives {}
  # {target through groups}: a through group hangs on the node's wire, the
  # others behind the node's head
  foreach child [lindex $children $n] {
    set through [lindex $node_inputs $child]
    set local   [lindex $node_loads $child]
    if { [llength $through] + [llength $local] <= $node_fanout } {
      lappend drives $child 1 [list [concat $through $local]]
    } else {
      if { [llength $through] } {
        lappend drives $child 1 [list $through]
      }
      lappend drives $child 0 [::trunk_groups $local $node_fanout]
    }
  }
  if { $n == 0 } {
    lappend drives 0 0 [::trunk_groups [lindex $node_loads 0] $node_fanout]
  }
  set head_loads {}
  foreach {target through groups} $drives {
    set share [expr {$through ? 0 : 1}]
    foreach group $groups {
      if { ![llength $group] } {
        continue
      }
      lassign [::trunk_insert $trunk_cell $group [list [expr {$x + 6.0 * $offset}] $y] \
                 clk_pix_trunk_${target}_$share clk_pix_trunk_${target}_$share] inst input
      lappend trunk_buffers $inst
      if { $through } {
        lappend inputs $input
      } else {
        lappend head_loads $input
      }
      incr offset
      incr share
    }
  }

  # At the root the head also keeps the mux's load small: with the root's
  # local buffers on it, the mux's output slew rose from 0.35 to 0.48 ns at ss
  if { [llength $head_loads] } {
    lassign [::trunk_insert $trunk_cell $head_loads [list [expr {$x + 6.0 * $offset}] [expr {$y + 6.0}]] \
               clk_pix_trunk_${n}_head clk_pix_trunk_${n}_head] inst input
    lappend trunk_buffers $inst
    lappend inputs $input
  }
  lset node_inputs $n $inputs
}

# Lane trunk: four arm buffers at the centre, each driving one lane pin, so
# that the four arms are alike, then the trunk back to the root. Its nodes
# drive nothing else.
set arm_inputs {}
set arm_index 0
foreach entry [lsort -index 0 $lane_pins] {
  lassign $entry pin x y
  lassign [::trunk_insert $lane_cell [list $pin] [list $channel_x [expr {$centre_y + 4.0 * ($arm_index - 1.5)}]] \
             clk_pix_lane_arm_$arm_index clk_pix_lane_arm_$arm_index] inst input
  lappend trunk_buffers $inst
  lappend arm_inputs $input
  incr arm_index
}
set next $arm_inputs
for {set n [expr {[llength $lane_nodes] - 1}]} {$n >= 0} {incr n -1} {
  set point [lindex $lane_nodes $n]
  set point [list [expr {[lindex $point 0] + 6.0}] [expr {[lindex $point 1] + 6.0}]]
  lassign [::trunk_insert $trunk_cell $next $point clk_pix_lane_trunk_$n clk_pix_lane_trunk_$n] inst input
  lappend trunk_buffers $inst
  set next [list $input]
}
utl::info FLW 964 "clk_pix trunks: [llength $trunk_buffers] trunk and arm buffers, [llength $repeaters] feed repeaters"

# ------------------------------------------------------------------------------
# test_clk feed
# ------------------------------------------------------------------------------

# test_clk enters on the south edge and reaches the clk_pix mux beside the
# PLL across the die. As one 3.7 mm wire from the port, its delay rested on
# that wire's parasitics, which the placement estimate and the routed top
# do not share, and the pclk tree is matched to it. Repeaters a span apart
# up the strip west of the cluster and along the corridor under the PLL's
# halo make it mostly a buffer delay.
set test_port  [[[$block findBTerm test_clk] getBBox] xMin]
set test_point [list [::trunk_um $test_port] [::trunk_um [[[$block findBTerm test_clk] getBBox] yMax]]]
set test_load  [get_pins u_clkrst/u_clk_pix_mux/u_cell/A1]
lassign [[sta::sta_to_db_pin $test_load] getAvgXY] - load_x load_y
set load_point [list [::trunk_um $load_x] [::trunk_um $load_y]]
set test_y     [expr {[lindex $test_point 1] + 15.0}]
set test_path  [list $test_point [list $west_x $test_y] [list $west_x $halo_y] \
                  [list [lindex $load_point 0] $halo_y] $load_point]
set test_stops [::trunk_walk $test_path $span]
set downstream $test_load
set test_buffers {}
set index 0
foreach stop [lreverse $test_stops] {
  lassign [::trunk_insert $feed_cell [list $downstream] $stop test_clk_feed_$index test_clk_feed_$index] \
    inst downstream
  lappend test_buffers $inst
  incr index
}
utl::info FLW 965 [format "test_clk feed: %d repeaters over %.0f um to the clk_pix mux" \
  [llength $test_buffers] [::trunk_length $test_path]]

# The root keeps the root node's buffers, the lane trunk's head and
# clk_pix_out
set left [llength [get_pins -of_objects $::trunk_root -filter "direction == input"]]
set kept [expr {[llength [lindex $node_inputs 0]] + 2}]
if { $left != $kept } {
  utl::error FLW 936 "clk_pix root keeps $left cell inputs, not the $kept of the trunks and clk_pix_out"
}

# ------------------------------------------------------------------------------
# Reset trunk to the lanes
# ------------------------------------------------------------------------------

set ::reset_trunk_buffers {}
source [file join [file dirname [info script]] top_reset_trunk.tcl]

# ------------------------------------------------------------------------------
# pclk tree
# ------------------------------------------------------------------------------

# pclk gets a tree of the same kind behind its mux: leaf buffers of at most
# leaf_size registers within cluster_span, under branch buffers of at most
# tap_fanout leaves within tap_span, all on one root buffer beside the mux.
# Given pclk, the tree builder left leaf buffers up to 1.2 mm from their
# registers, and 88 clock pins over 150 ps at tt (run top_gate_leaves).
set apb_mux [$block findInst u_clkrst/u_clk_apb_mux/u_cell]
set apb_net [[$apb_mux findITerm X] getNet]
set apb_sinks {}
foreach iterm [$apb_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
    utl::error FLW 970 "pclk reaches [$inst getName]/[[$iterm getMTerm] getName], which is no register clock pin"
  }
  lappend apb_sinks [list $iterm {*}[::ctree_centre $iterm]]
}
lassign [::trunk_box $apb_mux] apb_x0 apb_y0 apb_x1 apb_y1
set apb_root [::ctree_cell $lane_cell pclk_root [expr {$apb_x1 + 4.0}] [expr {($apb_y0 + $apb_y1) / 2.0}]]
set apb_root_net [::ctree_net pclk_root_net]
[$apb_root findITerm A] connect $apb_net
[$apb_root findITerm X] connect $apb_root_net
lappend leaf_nets $apb_root_net
set apb_leaves {}
set apb_leaf_count 0
foreach cluster [::ctree_clusters $apb_sinks $leaf_size $cluster_span $smallest_cluster] {
  lassign [::trunk_clear [::ctree_mean $cluster]] x y
  set leaf [::ctree_cell $leaf_cell pclk_leaf_$apb_leaf_count $x $y]
  set net  [::ctree_net pclk_leaf_${apb_leaf_count}_net]
  [$leaf findITerm X] connect $net
  foreach member $cluster {
    [lindex $member 0] disconnect
    [lindex $member 0] connect $net
  }
  lappend apb_leaves [list [$leaf findITerm A] $x $y]
  lappend leaf_nets $net
  incr apb_leaf_count
}
set apb_branch_count 0
foreach cluster [::ctree_clusters $apb_leaves $tap_fanout $tap_span 2] {
  lassign [::trunk_clear [::ctree_mean $cluster]] x y
  set branch [::ctree_cell $lane_cell pclk_branch_$apb_branch_count $x $y]
  set net    [::ctree_net pclk_branch_${apb_branch_count}_net]
  [$branch findITerm A] connect $apb_root_net
  [$branch findITerm X] connect $net
  foreach member $cluster {
    [lindex $member 0] connect $net
  }
  lappend leaf_nets $net
  incr apb_branch_count
}
utl::info FLW 971 "pclk tree: root, $apb_branch_count branch buffers and $apb_leaf_count leaf buffers\
  for [llength $apb_sinks] registers"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The new buffers are legalised once and then fixed, so that neither the
# tree builder's placement nor later legalisation moves the trunk.
set designed [concat $trunk_buffers $repeaters $test_buffers]
foreach tap $::trunk_taps {
  lappend designed [lindex $tap 2]
}
detailed_placement
foreach inst [concat $designed $::reset_trunk_buffers] {
  $inst setPlacementStatus FIRM
}

# Each clone loads its gate's enable and test_mode, which are buffered here
# as in the lane's tree, with the flow's cells not to use set first
global_connect
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement

# Trunk and feed nets
# Double width and spacing on the nets that the tree builder does not see
create_ndr -name clk_pix_trunk -width {met4 0.6 met5 3.2} -spacing {met4 0.6 met5 3.2}
set trunk_nets {}
foreach inst $designed {
  set net [[$inst findITerm A] getNet]
  if { [lsearch -exact $trunk_nets $net] < 0 } {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clk_pix_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Leaf nets
# ------------------------------------------------------------------------------

# The tree builder gets only any gated clock left on pclk. The taps and
# leaves of both clocks drive their pins directly.
set tree_nets {}
set designed_nets [concat $trunk_nets $leaf_nets]
foreach inst $trunk_buffers {
  lappend designed_nets [[$inst findITerm X] getNet]
}
foreach tap $::trunk_taps {
  lappend designed_nets [[[lindex $tap 2] findITerm X] getNet]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst getName] == "u_clkrst/u_clk_apb_mux/u_cell" } {
    lappend designed_nets [[$inst findITerm X] getNet]
  } elseif { [string match *__sdlclkp_* $master] && [lsearch -exact $leaf_nets [[$inst findITerm GCLK] getNet]] < 0 } {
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
    if { [lsearch -exact $tree_nets $net] < 0 && [lsearch -exact $designed_nets $net] < 0 } {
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
# them, escapes included, so the names go in as one plain string. Without
# any, it would build on every clock again, so the flow's call is replaced
# for this stage, as in the lane's tree.
if { [llength $tree_names] } {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_names " "]]]
} elseif { [info commands ::top_tree_builder] eq "" } {
  rename ::clock_tree_synthesis ::top_tree_builder
  proc ::clock_tree_synthesis {args} {
    utl::info FLW 972 "clk_pix and pclk trees built by top_clock_trunk.tcl, builder not run"
  }
}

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
