# ==============================================================================
# eco_keepout.tcl    Cells and wires kept out of blockages and obstructions
# ==============================================================================

set block [ord::get_db_block]

proc boxes_overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Cells in hard blockages
set cells_inside 0
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  incr hard_blockages
  set keepout [$blockage getBBox]
  set area [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set outline [$inst getBBox]
    if { [boxes_overlap $area [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]] } {
      utl::warn FLW 980 "[$inst getName] lies in the placement blockage at $area"
      incr cells_inside
    }
  }
}

# Routing obstructions of the block, by layer
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  if { [$obstruction getInstance] != "NULL" } {
    continue
  }
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Signal wires and vias on an obstructed layer
set wires_inside 0
if { [dict size $obstructions] > 0 } {
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    $walker begin [$net getWire]
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $pshape] } {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach layer $layers {
          if { ![dict exists $obstructions $layer] } {
            continue
          }
          foreach box [dict get $obstructions $layer] {
            if { [boxes_overlap $area $box] } {
              utl::warn FLW 981 "[$net getName] runs on $layer through the obstruction at $box"
              incr wires_inside
            }
          }
        }
      }
    }
  }
}

set obstruction_count [llength [concat {*}[dict values $obstructions]]]
utl::info FLW 982 "$hard_blockages hard placement blockages and $obstruction_count routing\
  obstructions ([join [lsort [dict keys $obstructions]] {, }]), $cells_inside cells and\
  $wires_inside wire shapes inside them"
if { $cells_inside > 0 || $wires_inside > 0 } {
  utl::error FLW 983 "Cells or wires lie inside a keep-out"
}
