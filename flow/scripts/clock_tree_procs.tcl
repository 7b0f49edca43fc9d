# ==============================================================================
# clock_tree_procs.tcl    Cells, nets and sink clusters for scripted clock trees
# ==============================================================================

# Sourced by lane_clock_tree.tcl and top_clock_trunk.tcl. Points are in
# microns; a member is a list {item x y}.

proc ::ctree_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc ::ctree_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cells go in near their point, and detailed placement legalises them
proc ::ctree_cell {master name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set width  [expr {[$master getWidth] / 2}]
  set height [expr {[$master getHeight] / 2}]
  $inst setLocation [expr {[::ctree_dbu $x] - $width}] [expr {[::ctree_dbu $y] - $height}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::ctree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Members {item x y} in count groups of nearly equal size, each cut across
# its wider spread
proc ::ctree_bisect {members count} {
  if {$count <= 1 || [llength $members] <= 1} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $members]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $members] * double($first) / $count))}]
  return [concat [::ctree_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [::ctree_bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc ::ctree_span {members} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc ::ctree_compact {members span} {
  if {[llength $members] <= 1 || [::ctree_span $members] <= $span} {
    return [list $members]
  }
  set found {}
  foreach half [::ctree_bisect $members 2] {
    lappend found {*}[::ctree_compact $half $span]
  }
  return $found
}

proc ::ctree_mean {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set count [llength $members]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Members {item x y} in clusters of nearly equal size, at most size each,
# each cluster that spans more than span of half perimeter split again. A
# cluster of fewer than smallest members joins the nearest other cluster
# that stays within size + 1 and span.
proc ::ctree_clusters {members size span smallest} {
  set count [expr {([llength $members] + $size - 1) / $size}]
  set clusters {}
  foreach share [::ctree_bisect $members $count] {
    lappend clusters {*}[::ctree_compact $share $span]
  }

  set small {}
  set kept {}
  foreach cluster $clusters {
    if {[llength $cluster] < $smallest} {
      lappend small $cluster
    } else {
      lappend kept $cluster
    }
  }
  foreach cluster $small {
    lassign [::ctree_mean $cluster] x y
    set nearest -1
    set best ""
    set index 0
    foreach other $kept {
      set joined [concat $other $cluster]
      if {[llength $joined] <= $size + 1 && [::ctree_span $joined] <= $span} {
        lassign [::ctree_mean $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      incr index
    }
    if {$nearest < 0} {
      lappend kept $cluster
    } else {
      lset kept $nearest [concat [lindex $kept $nearest] $cluster]
    }
  }
  return $kept
}
