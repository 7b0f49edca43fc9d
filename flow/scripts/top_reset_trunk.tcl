# ==============================================================================
# top_reset_trunk.tcl    Placed repeater trunk from the clk_pix reset to the lanes
# ==============================================================================

# Sourced by top_clock_trunk.tcl ahead of its legalisation, which places
# and then fixes these buffers with the clock trunk's.
#
# The clk_pix reset leaves u_clkrst on the south edge and reaches every
# clk_pix register of the top and the four lanes' rst_n pins. Placement's
# repair buffers it as one net, as a chain of buffers that wanders through
# the top's registers: in run top_eco2_pass the release reached u_lane3/rst_n
# through 16 buffers and 6.6 ns of wire at ss, and missed the lane's
# recovery by 0.33 ns (0.81 ns on flat timing into u_lane3/u_ctrl). The
# lanes' pins leave that net here and take a trunk of their own, as the
# clock's lane pins do: from the synchroniser into the vertical channel of
# the lane cluster and up it to the cluster's centre, and from there in two
# arms of equal length to the channel's ends, where each arm drives the drop
# buffers beside its row's two rst_n pins.
#
# The top's own registers do not keep the placed tree either. Placement's
# repair built it as chains of buffers of some 30 loads each: on the routed
# top of commit 9510dcc the release reached u_packer's lane 3 FIFO through
# 19 buffers, 9.8 ns after the synchroniser's mux, and missed recovery by
# 0.19 ns at ss after two ECO passes. Its buffers go, and the reset pins
# get a tree by location: the pins are split at the median of x and
# then of y into four groups, and so on down to groups of at most 32 pins
# within 150 um (half perimeter), each of which gets a buf_8 at its centre;
# every node above gets a buf_16 at the centre of its four children. A node
# drives a child within 300 um itself; a farther child gets a chain of
# repeaters, the first beside the node and the rest at most one span
# apart, so that no node drives more than some 1.2 mm of wire and no
# repeater more than the span. Split by count alone, a leaf of 11 pins
# drove 0.48 pF and an upper node 0.51 pF (1.16 ns and 0.77 ns of slew at ss
# on placement estimates); with repeaters every 400 um instead of a span,
# the farthest pin took 19 stages.

set ::reset_cell  sky130_fd_sc_hd__buf_16
set ::leaf_cell   sky130_fd_sc_hd__buf_8
set ::reset_span  1000.0
set ::leaf_size   32
set ::leaf_span   150.0
set ::tree_stub   300.0

set block [ord::get_db_block]
set reset_driver [get_pins u_clkrst/u_pix_reset_sync/u_bypass/u_cell/X]
set ::reset_root [get_nets -of_objects $reset_driver]
set root_db      [[sta::sta_to_db_pin $reset_driver] getNet]
lassign [[sta::sta_to_db_pin $reset_driver] getAvgXY] - x y
set reset_start  [list [::trunk_um $x] [::trunk_um $y]]

# ------------------------------------------------------------------------------
# Routes and repeater chains
# ------------------------------------------------------------------------------

source $::env(FLOORPLAN_DATA)
lassign $floorplan_cluster cluster_x0 cluster_y0 cluster_x1 cluster_y1
lassign $floorplan_cluster_centre centre_x centre_y

# Corridors: the floorplan's channels, the band between the SRAM rows and
# the cluster, and the strips beside the cluster
set drop_offset 10.0
set band_floor  0.0
foreach box $::trunk_macros {
  if { [lindex $box 3] <= $cluster_y0 } {
    set band_floor [expr {max($band_floor, [lindex $box 3])}]
  }
}
set ::reset_corridor_xs [list [expr {$cluster_x0 - $drop_offset}] [expr {$cluster_x1 + $drop_offset}]]
set ::reset_corridor_ys [list [expr {($band_floor + $cluster_y0) / 2.0}] [expr {$cluster_y1 + $drop_offset}]]
foreach box $floorplan_soft_blockages {
  lassign $box x0 y0 x1 y1
  if { $y1 - $y0 > $x1 - $x0 } {
    lappend ::reset_corridor_xs [expr {($x0 + $x1) / 2.0}]
  } else {
    lappend ::reset_corridor_ys [expr {($y0 + $y1) / 2.0}]
  }
}
set ::reset_obstacles [list $floorplan_pll_keepout]
foreach entry $floorplan_lanes {
  lappend ::reset_obstacles [lindex $entry 2]
}

# Length of a path that lies over a lane or the PLL's keep-out
proc ::reset_blocked {path} {
  set blocked 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] xa ya
    lassign [lindex $path $i] xb yb
    foreach box $::reset_obstacles {
      lassign $box x0 y0 x1 y1
      if { $ya == $yb && $ya > $y0 && $ya < $y1 } {
        set blocked [expr {$blocked + max(0.0, min(max($xa, $xb), $x1) - max(min($xa, $xb), $x0))}]
      } elseif { $xa == $xb && $xa > $x0 && $xa < $x1 } {
        set blocked [expr {$blocked + max(0.0, min(max($ya, $yb), $y1) - max(min($ya, $yb), $y0))}]
      }
    }
  }
  return $blocked
}

# The cheaper of the two L routes and the Z routes through the corridors.
# Wire over a lane counts three times, since the top has only met5 there and
# the router takes most such wire round the cluster. An SRAM leaves the top
# met4 and met5, so a route may cross one.
proc ::reset_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach x $::reset_corridor_xs {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  foreach y $::reset_corridor_ys {
    lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to]
  }
  set best ""
  foreach path $candidates {
    set cost [expr {[::trunk_length $path] + 2.0 * [::reset_blocked $path]}]
    if { $best == "" || $cost < [lindex $best 0] - 1e-6 } {
      set best [list $cost $path]
    }
  }
  return [lindex $best 1]
}

# Repeaters at most span apart along a path, the first at its start, built
# from the far end; returns the first one's input pin
set ::reset_count(rst_pix_trunk) 0
set ::reset_count(rst_pix_feed)  0
proc ::reset_chain {pins path span prefix} {
  set length [::trunk_length $path]
  set pieces [expr {max(1, int(ceil($length / $span)))}]
  set stops [lrange [::trunk_walk $path [expr {max($length, 1.0) / $pieces}]] 0 [expr {$pieces - 1}]]
  foreach stop [lreverse $stops] {
    set name ${prefix}_$::reset_count($prefix)
    incr ::reset_count($prefix)
    set net [expr {[llength $pins] > 1 ? [list -net $::reset_root] : {}}]
    set buffer [insert_buffer -buffer_cell $::reset_cell {*}$net -load_pins $pins \
                  -location [::trunk_clear $stop] -buffer_name $name -net_name $name]
    lappend ::reset_trunk_buffers [sta::sta_to_db_inst $buffer]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Trunk to the lanes
# ------------------------------------------------------------------------------

# Each lane's rst_n pin faces out of the cluster, north or south, and its
# drop buffer stands just outside it
set reset_lanes {}
foreach entry $floorplan_lanes {
  set inst  [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm rst_n]
  lassign [$iterm getAvgXY] - x y
  set x [::trunk_um $x]
  set y [::trunk_um $y]
  lassign [::trunk_box $inst] x0 y0 x1 y1
  set faces [list [list [expr {$y1 - $y}] 0 1] [list [expr {$y - $y0}] 0 -1] \
                  [list [expr {$x1 - $x}] 1 0] [list [expr {$x - $x0}] -1 0]]
  lassign [lindex [lsort -real -index 0 $faces] 0] - dx dy
  set drop [list [expr {$x + $dx * $drop_offset}] [expr {$y + $dy * $drop_offset}]]
  if { [lindex $drop 1] > $cluster_y0 && [lindex $drop 1] < $cluster_y1 } {
    utl::error FLW 870 [format "%s/rst_n at (%.1f, %.1f) um faces neither the north nor the south\
      side of the lane cluster" [$inst getName] $x $y]
  }
  lappend reset_lanes [list $iterm $drop [$inst getName]]
}

# The lane pins move onto the root net, from which the drop buffers take
# them. A buffer of the placed tree that is left without loads goes, with
# its net.
set reset_old_nets {}
foreach entry $reset_lanes {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  if { $net != "NULL" && [$net getName] != [$root_db getName] } {
    lappend reset_old_nets $net
  }
  $iterm disconnect
  $iterm connect $root_db
}
set reset_removed 0
while { [llength $reset_old_nets] } {
  set net [lindex $reset_old_nets 0]
  set reset_old_nets [lrange $reset_old_nets 1 end]
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "NULL" } {
    continue
  }
  if { ![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]] } {
    utl::error FLW 820 "Reset net [$net getName] lost its loads, and its driver [$driver getName] is no buffer"
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr reset_removed
  if { $input != "NULL" } {
    lappend reset_old_nets $input
  }
}

# Drop buffers, grouped by the row that they serve
set row_drops {}
set index 0
foreach entry $reset_lanes {
  lassign $entry iterm drop name
  set buffer [insert_buffer -buffer_cell $::reset_cell -load_pins [get_pins $name/rst_n] \
                -location [::trunk_clear $drop] -buffer_name rst_pix_drop_$index -net_name rst_pix_lane_$index]
  lappend ::reset_trunk_buffers [sta::sta_to_db_inst $buffer]
  set row [expr {[lindex $drop 1] > $centre_y ? "north" : "south"}]
  dict lappend row_drops $row [list [get_pins -of_objects $buffer -filter "direction == input"] [lindex $drop 1]]
  incr index
}

# The north lanes are reached up the vertical channel, about 2.0 mm from
# its south mouth to their pins, where the route round the cluster's east
# side is 3.6 to 3.9 mm. The south lanes take an arm of the same length back
# down the channel from the centre, so that the four branches match.
#
# The repeaters stand one span apart in the channel as well, although the
# router may take met2 there. The placement estimate already gives every
# signal wire met1's resistance, which met2 shares, and a trunk stage drives
# one wire, not the several of the tree node that had 0.98 ns of slew up a
# channel in the trial build of commit 94466ad.
set arm_heads {}
set arm_ends  {}
set arm_length 0.0
dict for {row drops} $row_drops {
  set pins {}
  set sum_y 0.0
  foreach drop $drops {
    lappend pins [lindex $drop 0]
    set sum_y [expr {$sum_y + [lindex $drop 1]}]
  }
  set arm_end [list $centre_x [expr {$sum_y / [llength $drops]}]]
  set net [expr {[llength $pins] > 1 ? [list -net $::reset_root] : {}}]
  set buffer [insert_buffer -buffer_cell $::reset_cell {*}$net -load_pins $pins \
                -location [::trunk_clear $arm_end] -buffer_name rst_pix_arm_$row -net_name rst_pix_arm_$row]
  lappend ::reset_trunk_buffers [sta::sta_to_db_inst $buffer]
  dict set arm_ends $row [list $arm_end [sta::sta_to_db_inst $buffer]]

  set arm_path [list [list $centre_x $centre_y] $arm_end]
  set arm_length [expr {max($arm_length, [::trunk_length $arm_path])}]
  lappend arm_heads {*}[::reset_chain [get_pins -of_objects $buffer -filter "direction == input"] \
                          $arm_path $::reset_span rst_pix_trunk]
}

# Trunk from the synchroniser to the centre of the cluster
set trunk_route [::reset_path $reset_start [list $centre_x $centre_y]]
::reset_chain $arm_heads $trunk_route $::reset_span rst_pix_trunk

# Every lane pin is now on a drop buffer's net
foreach entry $reset_lanes {
  set net [[lindex $entry 0] getNet]
  if { ![string match rst_pix_lane_* [$net getName]] } {
    utl::error FLW 821 "[lindex $entry 2]/rst_n is on [$net getName], not on its drop buffer"
  }
}
utl::info FLW 822 [format "clk_pix reset to the lanes: %d repeaters and %d drop buffers, %.0f um to the\
  cluster's centre and arms of %.0f um; %d buffers of the placed tree removed" \
  [expr {[llength $::reset_trunk_buffers] - [llength $reset_lanes]}] [llength $reset_lanes] \
  [::trunk_length $trunk_route] $arm_length $reset_removed]

# ------------------------------------------------------------------------------
# Tree for the top's own reset pins
# ------------------------------------------------------------------------------

# Every load behind the placed buffers, down to the cells that are not
# buffers, and the buffers themselves
set old_bufs  {}
set tree_pins {}
set queue     [list $root_db]
while { [llength $queue] } {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [lsearch -exact $::reset_trunk_buffers $inst] >= 0 } {
      continue
    }
    if { [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] } {
      lappend old_bufs $inst
      lappend queue [[$inst findITerm X] getNet]
    } else {
      lassign [$iterm getAvgXY] - x y
      lappend tree_pins [list $iterm [::trunk_um $x] [::trunk_um $y]]
    }
  }
}

# The pins move onto the root net and the placed buffers go
foreach entry $tree_pins {
  set iterm [lindex $entry 0]
  $iterm disconnect
  $iterm connect $root_db
}
foreach inst $old_bufs {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

# Centres are ::ctree_mean's, on the same {item x y} entries

# Halves of a point list at the median of one coordinate
proc ::reset_halves {points index} {
  set sorted [lsort -real -index $index $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# The load pin that drives a child from its parent at the given point
proc ::reset_feed {pin child_point parent_point} {
  set path [::reset_path $parent_point $child_point]
  if { [::trunk_length $path] <= $::tree_stub } {
    return $pin
  }
  return [::reset_chain $pin $path $::reset_span rst_pix_feed]
}

# A node of the tree for a list of {iterm x y}: returns {input_pin x y} of
# its buffer, whose input hangs on the root net
set ::reset_node_index 0
set ::reset_leaves 0
proc ::reset_node {points level} {
  set centre [::trunk_clear [::ctree_mean $points]]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $points] == 1 || ([llength $points] <= $::leaf_size && $spread <= $::leaf_span) } {
    set pins {}
    foreach point $points {
      set iterm [lindex $point 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set cell $::leaf_cell
    incr ::reset_leaves
  } else {
    set children {}
    foreach half [::reset_halves $points 1] {
      foreach quarter [::reset_halves $half 2] {
        if { [llength $quarter] } {
          lappend children [::reset_node $quarter [expr {$level + 1}]]
        }
      }
    }
    set pins {}
    foreach child $children {
      lassign $child pin x y
      lappend pins [::reset_feed $pin [list $x $y] $centre]
    }
    set cell $::reset_cell
  }
  set net [expr {[llength $pins] > 1 ? [list -net $::reset_root] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$net -load_pins $pins -location $centre \
                -buffer_name rst_pix_tree_${level}_$::reset_node_index -net_name rst_pix_tree_${level}_$::reset_node_index]
  incr ::reset_node_index
  lappend ::reset_trunk_buffers [sta::sta_to_db_inst $buffer]
  return [concat [get_pins -of_objects $buffer -filter "direction == input"] $centre]
}

# The pins in the strip north of the cluster (u_packer's, under the m_pix
# pins, and the north lanes' broadcast registers) take a tree of their own,
# fed from the lane trunk's north arm. In one tree with the rest, as built
# first for the single lane row, a node for packer pins stood south of the
# lanes and its feeds crossed the row three times (trial build of commit
# 94466ad).
set north_pins {}
set south_pins {}
foreach entry $tree_pins {
  if { [lindex $entry 2] > $cluster_y1 } {
    lappend north_pins $entry
  } else {
    lappend south_pins $entry
  }
}

lassign [::reset_node $south_pins 0] top_pin top_x top_y
::reset_feed $top_pin [list $top_x $top_y] $reset_start

# The north feed's first repeater stands beside the north arm's end and
# shares its input, so that the strip's tree adds no wire to the north
# lanes' branch.
if { [llength $north_pins] } {
  if { ![dict exists $arm_ends north] } {
    utl::error FLW 827 "No lane trunk arm in the north strip to feed its reset tree"
  }
  lassign [::reset_node $north_pins 0] north_pin north_x north_y
  lassign [dict get $arm_ends north] arm_end arm_buffer
  set north_path [::reset_path $arm_end [list $north_x $north_y]]
  set north_feed [sta::sta_to_db_pin [::reset_chain $north_pin $north_path $::reset_span rst_pix_feed]]
  $north_feed disconnect
  $north_feed connect [[$arm_buffer findITerm A] getNet]
  utl::info FLW 826 [format "clk_pix reset north of the lane cluster: %d pins, fed from %s over %.0f um" \
    [llength $north_pins] [$arm_buffer getName] [::trunk_length $north_path]]
}

# The root now drives the two trunks' first repeaters alone
set left [llength [get_pins -of_objects $::reset_root -filter "direction == input"]]
if { $left != 2 } {
  utl::error FLW 823 "clk_pix reset root keeps $left inputs, not the lane trunk and the register tree"
}
utl::info FLW 824 [format "clk_pix reset tree: %d pins, %d placed buffers removed, %d nodes (%d leaves), %d repeaters" \
  [llength $tree_pins] [llength $old_bufs] $::reset_node_index $::reset_leaves $::reset_count(rst_pix_feed)]
