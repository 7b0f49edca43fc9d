# ==============================================================================
# lane_clock_tree.tcl    Lane clk_pix tree of four cell stages
# ==============================================================================

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Every register is five cells from the pin: the root at the pin, one of
# eight feeds at the middle of the core, each driving a wire to an eighth of
# the core, a middle buffer there, a branch buffer, and a leaf driver beside
# its cluster. A gated register's leaf driver is its own clock
# gate, cloned for each cluster, so that gated and free registers see the
# same depth. The stock builder made eight stages (3.43 to 3.77 ns at ss in
# run top_eco5_pass). A gate drives at most eight registers, since
# sdlclkp_4 gave 0.60 ns of slew into seventeen, and a cluster is split
# until it spans at most cluster_span of half perimeter.
set root_cell      sky130_fd_sc_hd__clkbuf_16
set feed_cell      sky130_fd_sc_hd__clkbuf_16
set middle_cell    sky130_fd_sc_hd__clkbuf_16
set branch_cell    sky130_fd_sc_hd__clkbuf_16
set leaf_cell      sky130_fd_sc_hd__clkbuf_8
set gate_cell      sky130_fd_sc_hd__sdlclkp_4
set leaf_size      12
set gate_size      7
set cluster_span   100.0
set smallest_cluster 4
set branch_fanout  10
set middle_fanout  8
# An eighth whose sixteenths need more than feed_middles middle buffers
# gets a feed for each sixteenth: the south-west eighth's feed drove six
# and took 0.59 ns to its middles' inputs, against 0.45 to 0.55 ns for the
# others (trial on the lane's placement of commit cf3348b). Gate clusters
# of at most light_size registers take 0.05 to 0.1 ns less than those of
# six or seven, so where a sixteenth has at least light_least of each kind
# they get branches of their own, which the balance can make slower.
set feed_middles   4
set light_size     3
set light_least    3

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock_net [$block findNet clk_pix]
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
    lappend free [list $iterm {*}[::ctree_centre $iterm]]
  } else {
    utl::error FLW 950 "clk_pix reaches [$inst getName]/[[$iterm getMTerm] getName], neither a register nor a clock gate"
  }
}

set gated {}
foreach gate $gates {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      utl::error FLW 951 "[$gate getName] drives [[$iterm getInst] getName], which is no register"
    }
    lappend members [list $iterm {*}[::ctree_centre $iterm]]
  }
  dict set gated [$gate getName] $members
}
utl::info FLW 952 "clk_pix: [llength $free] free registers, [llength $gates] clock gates over\
  [tcl::mathop::+ {*}[lmap members [dict values $gated] { llength $members }]] registers"

# ------------------------------------------------------------------------------
# Sixteenths of the core
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]
set ::lane_tree_core [list $core_x0 $core_y0 $core_w $core_h]

proc ::lane_tree_square {x y} {
  lassign $::lane_tree_core x0 y0 w h
  set column [expr {min(3, max(0, int(($x - $x0) / ($w / 4.0))))}]
  set row    [expr {min(3, max(0, int(($y - $y0) / ($h / 4.0))))}]
  return [list $column $row]
}

# ------------------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------------------

# Each group (the free registers, or one gate's) is split into clusters of
# nearly equal size, at most leaf_size or gate_size registers, and a
# cluster that spans more than cluster_span is split again. A cluster joins
# the sixteenth that holds its middle. leaves holds {square kind source
# members}, kind being leaf or gate. Split by sixteenth first, the groups
# left clusters of one to three registers at the borders, which no size of
# leaf driver could bring to the others' arrival.
set leaves {}
set groups [list free $free]
dict for {name members} $gated {
  lappend groups $name $members
}
foreach {name members} $groups {
  set size [expr {$name eq "free" ? $leaf_size : $gate_size}]
  set clusters [::ctree_clusters $members $size $cluster_span $smallest_cluster]
  foreach cluster $clusters {
    set square [::lane_tree_square {*}[::ctree_mean $cluster]]
    lappend leaves [list $square [expr {$name eq "free" ? "leaf" : "gate"}] $name $cluster]
  }
}

# ------------------------------------------------------------------------------
# Root at the pin
# ------------------------------------------------------------------------------

set pin_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_x  [expr {$core_x0 + $core_w - 6.0}]

set root_net [::ctree_net clk_pix_root]
set root [::ctree_cell $root_cell clk_pix_root $root_x $pin_y]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net

# ------------------------------------------------------------------------------
# Feeds, middle buffers and branches
# ------------------------------------------------------------------------------

# The feeds stand together at the middle of the core, which evens their
# wires to the eighths (340 to 570 um, against 340 to 1,030 um from the
# pin). An eighth is two sixteenths side by side, and a crowded one gets a
# feed for each sixteenth (feed_middles). In each sixteenth a
# branch buffer drives at most branch_fanout leaf drivers and a middle
# buffer at most middle_fanout branches, so a crowded sixteenth gets more
# of both, each at the middle of what it drives.
proc ::lane_tree_drivers {cell prefix input members fanout} {
  set count [expr {([llength $members] + $fanout - 1) / $fanout}]
  set index 0
  set found {}
  foreach share [::ctree_bisect $members $count] {
    set net [::ctree_net ${prefix}_$index]
    set driver [::ctree_cell $cell ${prefix}_$index {*}[::ctree_mean $share]]
    [$driver findITerm A] connect $input
    [$driver findITerm X] connect $net
    foreach member $share {
      lappend found [list $net {*}$member]
    }
    incr index
  }
  return $found
}

set branch_nets {}
set by_square {}
foreach leaf $leaves {
  dict lappend by_square [lindex $leaf 0] $leaf
}
# Middle buffers that a sixteenth needs
proc ::lane_tree_middles {leaves branch_fanout middle_fanout} {
  set branches [expr {([llength $leaves] + $branch_fanout - 1) / $branch_fanout}]
  return [expr {($branches + $middle_fanout - 1) / $middle_fanout}]
}

set feed_plan {}
foreach column {0 1} {
  foreach row {0 1 2 3} {
    set squares {}
    set middles 0
    foreach square_column [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      set square [list $square_column $row]
      if {[dict exists $by_square $square]} {
        lappend squares $square
        incr middles [::lane_tree_middles [dict get $by_square $square] $branch_fanout $middle_fanout]
      }
    }
    if {$middles > $feed_middles} {
      set shares [lmap square $squares { list $square }]
    } else {
      set shares [list $squares]
    }
    set part 0
    foreach share $shares {
      set suffix [expr {[llength $shares] > 1 ? "_$part" : ""}]
      lappend feed_plan [list clk_pix_f${column}${row}$suffix $share]
      incr part
    }
  }
}
set feed_index 0
set feed_total [llength $feed_plan]
foreach plan $feed_plan {
  lassign $plan feed_name share
  set feed_net [::ctree_net $feed_name]
  set feed [::ctree_cell $feed_cell $feed_name [expr {$core_x0 + $core_w / 2.0}] \
              [expr {$core_y0 + $core_h / 2.0 + 3 * ($feed_index - ($feed_total - 1) / 2.0)}]]
  [$feed findITerm A] connect $root_net
  [$feed findITerm X] connect $feed_net
  incr feed_index

  foreach square $share {
    lassign $square square_column row
    set placed {}
    foreach leaf [dict get $by_square $square] {
      lappend placed [list $leaf {*}[::ctree_mean [lindex $leaf 3]]]
    }
    set light {}
    set heavy {}
    foreach entry $placed {
      set leaf [lindex $entry 0]
      if {[lindex $leaf 1] eq "gate" && [llength [lindex $leaf 3]] <= $light_size} {
        lappend light $entry
      } else {
        lappend heavy $entry
      }
    }
    if {[llength $light] < $light_least || [llength $heavy] < $light_least} {
      set kinds [list $placed]
    } else {
      set kinds [list $light $heavy]
    }
    set branches {}
    foreach kind $kinds {
      set count [expr {([llength $kind] + $branch_fanout - 1) / $branch_fanout}]
      foreach share_b [::ctree_bisect $kind $count] {
        lappend branches [list $share_b {*}[::ctree_mean $share_b]]
      }
    }
    set index 0
    foreach entry [::lane_tree_drivers $middle_cell clk_pix_m${square_column}${row} $feed_net \
                     $branches $middle_fanout] {
      lassign $entry middle_net share_m
      foreach branch [::lane_tree_drivers $branch_cell clk_pix_b${square_column}${row}_$index \
                        $middle_net $share_m $branch_fanout] {
        lappend branch_nets [lrange $branch 0 1]
      }
      incr index
    }
  }
}

# ------------------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------------------

# A gate's first cluster keeps the gate itself, and each further cluster
# gets a clone with the same enable and test enable.
set leaf_index 0
set clones 0
set used {}
foreach entry $branch_nets {
  lassign $entry branch_net leaf
  lassign $leaf square kind source members
  lassign [::ctree_mean $members] x y
  if {$kind eq "leaf"} {
    set name clk_pix_leaf_$leaf_index
    set driver [::ctree_cell $leaf_cell $name $x $y]
    set leaf_net [::ctree_net $name]
    [$driver findITerm A] connect $branch_net
    [$driver findITerm X] connect $leaf_net
    incr leaf_index
  } elseif {![dict exists $used $source]} {
    dict set used $source 1
    set driver [$block findInst $source]
    set leaf_net [[$driver findITerm GCLK] getNet]
    [$driver findITerm CLK] disconnect
    [$driver findITerm CLK] connect $branch_net
    $driver setLocation [expr {[::ctree_dbu $x] - [[$driver getMaster] getWidth] / 2}] \
                        [expr {[::ctree_dbu $y] - [[$driver getMaster] getHeight] / 2}]
  } else {
    set original [$block findInst $source]
    set name clk_gate_clone_$clones
    set driver [::ctree_cell $gate_cell $name $x $y]
    set leaf_net [::ctree_net $name]
    foreach pin {GATE SCE} {
      [$driver findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$driver findITerm CLK] connect $branch_net
    [$driver findITerm GCLK] connect $leaf_net
    incr clones
  }
  foreach member $members {
    set iterm [lindex $member 0]
    if {[$iterm getNet] ne $leaf_net} {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}

# Nothing is left on the pin's net but the root
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    utl::error FLW 953 "[[$iterm getInst] getName] is still on clk_pix"
  }
}
utl::info FLW 954 "clk_pix tree: root, $feed_total feeds,\
  [llength [lsort -unique [lmap entry $branch_nets { lindex $entry 0 }]]] branch buffers,\
  $leaf_index leaf buffers, [llength $gates] clock gates and $clones clones"

# Each clone loads its gate's enable and test_mode. Those nets reached up
# to 1,600 gates and stood 15.5 ns short at ss ahead of timing repair in
# run lane_tree_stage, so they are buffered here. The flow sets its cells
# not to use only after this script, and repair then took a probec_p_8,
# whose met5 pin put an obstruction over the whole lane abstract.
global_connect
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# {pin {ns slew leaf branch middle feed root}}: the late arrival and the
# slew at ss of every register clock pin, and the tree cells above it
proc ::lane_tree_arrivals {} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set late ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 2] eq "rise" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    if {$late eq ""} {
      utl::error FLW 955 "No clock arrival at [get_full_name $pin]"
    }
    set chain [list [expr {$late * 1e9}] [get_property $pin slew_max]]
    set net [$iterm getNet]
    while {[$net getName] ne "clk_pix"} {
      set driver [[$net getFirstOutput] getInst]
      lappend chain [$driver getName]
      set input [expr {[string match *__sdlclkp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    dict set found [get_full_name $pin] $chain
  }
  return $found
}

# {cell {mean slew parent}}: the mean arrival, the worst slew and the cell
# above, for each cell of a level (2 leaf, 3 branch, 4 middle, 5 feed)
proc ::lane_tree_means {arrivals level} {
  set times {}
  set slews {}
  set parents {}
  dict for {pin chain} $arrivals {
    set cell [lindex $chain $level]
    dict lappend times $cell [lindex $chain 0]
    set slew [lindex $chain 1]
    if {[dict exists $slews $cell]} {
      set slew [expr {max($slew, [dict get $slews $cell])}]
    }
    dict set slews $cell $slew
    dict set parents $cell [lindex $chain [expr {$level + 1}]]
  }
  return [dict map {cell values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $slews $cell] [dict get $parents $cell]
  }]
}

# The worst slew at ss over the input pins that a tree cell drives
proc ::lane_tree_load_slew {name} {
  set worst 0.0
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Early feeds, middle buffers, branches and leaf drivers are made
# smaller, and late ones larger, a size at a time towards the latest
# feed's mean, from the feeds down. Branches drive at most ten gates and
# start at clkbuf_16: all made smaller, with fourteen gates each, they
# left 489 gate clock pins a lane over 150 ps at tt (run top_tree_gate);
# sized only at the leaves and feeds, the lane's routed spread was
# 0.456 ns (run lane_branch_pass), from early branches whose gates were
# already the smallest. Sizing keeps the depth at five cells, where a
# delay cell would add a sixth. No branch or leaf driver is made smaller
# past 0.18 ns of slew at the clock pins that it drives, at ss on
# placement estimates: at 0.21 ns, two pins of gates made smaller reached
# 159 ps at tt on the routed lane (run lane_tree_stage), against the
# limit of 150 ps. Feeds and middle buffers, which drive buffer inputs,
# stop at 0.30 ns. A cell that overshoots is taken back a size and left
# there. Branches and leaf drivers may go on from clkbuf_2 to
# clkdlybuf4s18_2 and clkdlybuf4s15_2, which at ss add 0.14 to 0.17 ns
# with the slew of clkbuf_2 (Liberty tables, 0.015 pF), where clkbuf_1
# breaks the guard.
proc ::lane_tree_balance {} {
  set buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
               sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
               sky130_fd_sc_hd__clkdlybuf4s25_1}
  set gates   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
  set levels [list \
    5 [concat [lrange $buffers 0 4] sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2] \
    4 [lrange $buffers 0 2] \
    3 [concat [lrange $buffers 0 3] sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2] \
    2 [concat [lrange $buffers 0 3] sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
         [lrange $buffers 4 end] $gates]]
  lappend buffers sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  set tolerance  0.03
  # Feeds and middle buffers drive buffer inputs, branches and leaf
  # drivers drive clock pins
  set slew_limits {5 0.30 4 0.30 3 0.18 2 0.18}
  set passes     8
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set arrivals [::lane_tree_arrivals]
  set target [tcl::mathfunc::max {*}[lmap entry [dict values [::lane_tree_means $arrivals 5]] { lindex $entry 0 }]]
  utl::info FLW 984 [format "Balance target, the latest feed mean: %.3f ns" $target]
  foreach {level ladder} $levels {
    set frozen {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set means [::lane_tree_means $arrivals $level]
      set values [lmap entry [dict values $means] { lindex $entry 0 }]
      utl::info FLW 959 [format "Level %d pass %d: %d cells, means %.3f to %.3f ns, target %.3f ns" \
        $level $pass [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
      set changed 0
      dict for {name entry} $means {
        lassign $entry mean slew
        if {$level > 2} {
          set slew [::lane_tree_load_slew $name]
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set step [lsearch -exact $ladder $master]
        set family [expr {$master in $gates ? $gates : $buffers}]
        if {[dict exists $frozen $name] || $step < 0} {
          continue
        }
        if {$slew > [dict get $slew_limits $level] || $mean > $target + $tolerance} {
          set larger [lindex $ladder [expr {$step - 1}]]
          if {$step > 0 && $larger in $family} {
            $inst swapMaster [$db findMaster $larger]
            incr changed
          }
          dict set frozen $name 1
        } elseif {$mean < $target - $tolerance} {
          set smaller [lindex $ladder [expr {$step + 1}]]
          if {$smaller ne "" && $smaller in $family} {
            $inst swapMaster [$db findMaster $smaller]
            incr changed
          }
        }
      }
      if {$changed == 0} {
        break
      }
      set arrivals [::lane_tree_arrivals]
    }
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Insertion by sink group
# ------------------------------------------------------------------------------

proc ::lane_tree_report {path {arrivals {}}} {
  if {![dict size $arrivals]} {
    set arrivals [::lane_tree_arrivals]
  }
  set block [ord::get_db_block]
  set groups {}
  set worst_slew 0.0
  set worst_pin ""
  dict for {name chain} $arrivals {
    set leaf [$block findInst [lindex $chain 2]]
    set group [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? "gated" : "free"}]
    dict lappend groups $group [lindex $chain 0]
    dict lappend groups all [lindex $chain 0]
    set slew [lindex $chain 1]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
  set report [open $path w]
  puts $report "# Written by flow/scripts/lane_clock_tree.tcl"
  puts $report [format "%-24s %7s %9s %9s %9s %9s" group pins earliest mean latest spread]
  set rows {}
  foreach group {free gated all} {
    lappend rows $group [dict get $groups $group]
  }
  dict for {name chain} $arrivals {
    dict lappend feeds [lindex $chain 5] [lindex $chain 0]
  }
  foreach name [lsort [dict keys $feeds]] {
    lappend rows $name [dict get $feeds $name]
  }
  foreach {group times} $rows {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-24s %7d %9.3f %9.3f %9.3f %9.3f" $group [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    puts $report $line
    utl::info FLW 956 "clk_pix insertion at ss, $line"
  }
  set line [format "worst clock pin slew at ss %.3f ns (%s)" $worst_slew $worst_pin]
  puts $report $line
  close $report
  utl::info FLW 957 $line
}

# The levels bring each cell's mean to the target, which leaves the
# extremes to cells that no size can move further (gates of six or seven
# registers at sdlclkp_4 late, small clusters at the guard's smallest size
# early; 0.306 ns at ss in a trial on the lane's placement of commit
# cf3348b). Then each round, for every sink within 15 ps of the latest,
# the nearest tree cell above it that can be made larger is, buf_16 above
# clkbuf_16 included, and for every sink within 15 ps of the earliest the
# nearest that can be made smaller. A change that brings a sink below the
# cell to the other extreme, or a slew over its guard, is taken back, and
# the cell is not moved that way again for the next four rounds. In the
# same trial the spread fell to 0.255 ns.
proc ::lane_tree_band {arrivals} {
  set buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
               sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
               sky130_fd_sc_hd__clkdlybuf4s25_1}
  set gates   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
  set ladders [dict create \
    5 [concat sky130_fd_sc_hd__buf_16 [lrange $buffers 0 4] sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2] \
    4 [concat sky130_fd_sc_hd__buf_16 [lrange $buffers 0 2]] \
    3 [concat sky130_fd_sc_hd__buf_16 [lrange $buffers 0 3] sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2] \
    2 [concat [lrange $buffers 0 3] sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 \
         [lrange $buffers 4 end]]]
  set gate_ladder $gates
  set slew_limits {5 0.30 4 0.30 3 0.18 2 0.18}
  set margin 0.015
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set blocked {}
  for {set round 0} {$round < 16} {incr round} {
    if {$round % 5 == 4} {
      set blocked {}
    }
    set times [lmap chain [dict values $arrivals] { lindex $chain 0 }]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    utl::info FLW 977 [format "Extremes round %d: %.3f to %.3f ns, spread %.3f" $round $low $high [expr {$high - $low}]]
    set moves {}
    dict for {pin chain} $arrivals {
      set time [lindex $chain 0]
      if {$time > $high - $margin} {
        set step -1
      } elseif {$time < $low + $margin} {
        set step 1
      } else {
        continue
      }
      foreach level {2 3 4 5} {
        set name [lindex $chain $level]
        if {[dict exists $moves $name] || [dict exists $blocked "$name $step"]} {
          if {[dict exists $moves $name]} { break }
          continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set ladder [expr {$master in $gates ? $gate_ladder : [dict get $ladders $level]}]
        set index [lsearch -exact $ladder $master]
        set next [expr {$index + $step}]
        if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
          continue
        }
        dict set moves $name [list $step $master [lindex $ladder $next] $level]
        break
      }
    }
    if {![dict size $moves]} {
      break
    }
    dict for {name move} $moves {
      [$block findInst $name] swapMaster [$db findMaster [lindex $move 2]]
    }
    set after [::lane_tree_arrivals]
    set times [lmap chain [dict values $after] { lindex $chain 0 }]
    set new_low  [tcl::mathfunc::min {*}$times]
    set new_high [tcl::mathfunc::max {*}$times]
    # Per moved cell, the extremes below it now
    set below {}
    dict for {pin chain} $after {
      foreach level {2 3 4 5} {
        set name [lindex $chain $level]
        if {[dict exists $moves $name]} {
          set time [lindex $chain 0]
          if {[dict exists $below $name]} {
            lassign [dict get $below $name] a b
            dict set below $name [list [expr {min($a, $time)}] [expr {max($b, $time)}]]
          } else {
            dict set below $name [list $time $time]
          }
        }
      }
    }
    set undone 0
    dict for {name move} $moves {
      lassign $move step master - level
      lassign [dict get $below $name] a b
      set bad 0
      if {$step > 0 && ($b > $high - $margin || [::lane_tree_load_slew $name] > [dict get $slew_limits $level])} {
        set bad 1
      } elseif {$step < 0 && $a < $low + $margin} {
        set bad 1
      }
      if {$bad} {
        [$block findInst $name] swapMaster [$db findMaster $master]
        dict set blocked "$name $step" 1
        incr undone
      }
    }
    set arrivals [expr {$undone ? [::lane_tree_arrivals] : $after}]
  }
  return $arrivals
}

set ::lane_tree_arrivals [::lane_tree_band [::lane_tree_balance]]

# Handed any of these nets, the builder buffers it again, so the flow's call
# to it is replaced for this stage.
if {[info commands ::lane_tree_builder] eq ""} {
  rename ::clock_tree_synthesis ::lane_tree_builder
  proc ::clock_tree_synthesis {args} {
    utl::info FLW 958 "clk_pix tree built by lane_clock_tree.tcl, builder not run"
  }
}

