# ==============================================================================
# eco_last.tcl    The top's last ECO pass, with repeaters round a macro for
#                 nets that the pass leaves over a limit
# ==============================================================================

# Runs eco.tcl, then takes each net still over a slew or capacitance limit
# whose driver and a load stand on opposite sides of a macro, both within
# the macro's span, and puts a chain of buf_8 repeaters on the shorter way
# round the macro's nearer ends to that load (band_repeaters.tcl), at most
# 400 um apart. eco.tcl's own detours serve only loads that are macro pins.
#
# In run top_eco4_pass the last pass left one pin over its slew limit:
# u_dispatch/u_wind/wire2535/A at 0.859 ns against 0.75 ns at ss, on net
# disp_bd_rdata1[11]. Its driver, _734_ (nand2_8, the largest nand2) stands
# in the channel between the SRAM rows at (2679.5, 1142.4) um and the load
# at (2679.0, 1577.6) um north of u_seg_store2, whose macro spans x 2379.1
# to 3062.2 um, so the route runs round the macro's west end on met1 to
# met3 (x down to 2339.8 um) for some 1,100 um. Placement estimates draw
# the net straight across the macro, so repair_design leaves it, and the
# driver cannot be sized further (FLW 819).
#
# Only this pass sources the file (make's top-eco4), so the earlier passes
# stay as they were built; the new cells are legalised alone and the nets
# that they cut lose their wires for eco_route.tcl.

# Setup repair runs without pin swaps and without rebuffering here. The
# fourth pass's repair_timing of run top_capture_route stopped with a
# segmentation fault in the incremental global route of a pin swap
# (rsz::SwapPinsMove, grt::GlobalRouter::addDirtyNet; OpenROAD issue 10031
# reports the same move crashing), and again without pin swaps in a
# rebuffer (rsz::Rebuffer, GlobalRouter::getPinGridPositions). Sizing and
# cloning remain, which the last passes' few paths need.
set ::env(SKIP_PIN_SWAP) 1
set ::env(ECO_SKIP_BUFFERING) 1
source [file join [file dirname [file normalize [info script]]] eco.tcl]

# Crossing repeaters for the load pins of the given nets; returns the new
# instances
proc crossing_repeaters { names } {
  set block [ord::get_db_block]
  set boxes [::band_macro_boxes]
  set added {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    lassign [::band_point $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [::band_point $iterm] px py
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {$bx0 - 10.0}]
        set y0 [expr {$by0 - 10.0}]
        set x1 [expr {$bx1 + 10.0}]
        set y1 [expr {$by1 + 10.0}]
        set across_y [expr {(($dy < $by0 && $py > $by1) || ($py < $by0 && $dy > $by1))
                            && $dx > $bx0 && $dx < $bx1 && $px > $bx0 && $px < $bx1}]
        set across_x [expr {(($dx < $bx0 && $px > $bx1) || ($px < $bx0 && $dx > $bx1))
                            && $dy > $by0 && $dy < $by1 && $py > $by0 && $py < $by1}]
        if { $across_y } {
          set ways [list [list [list $dx $dy] [list $x0 $dy] [list $x0 $py] [list $px $py]] \
                         [list [list $dx $dy] [list $x1 $dy] [list $x1 $py] [list $px $py]]]
        } elseif { $across_x } {
          set ways [list [list [list $dx $dy] [list $dx $y0] [list $px $y0] [list $px $py]] \
                         [list [list $dx $dy] [list $dx $y1] [list $px $y1] [list $px $py]]]
        } else {
          continue
        }
        set path [lindex $ways 0]
        if { [::trunk_length [lindex $ways 1]] < [::trunk_length $path] } {
          set path [lindex $ways 1]
        }
        set length [::trunk_length $path]
        if { $length <= 400.0 } {
          continue
        }
        set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set chain [::band_chain [list $pin] $path $boxes crossing_repeater]
        set added [concat $added $chain]
        utl::info FLW 835 [format "%s: driver %s across %s, %d repeaters over %.0f um" \
          [get_full_name $pin] [[$driver getInst] getName] [::band_macro_name $box] [llength $chain] $length]
        break
      }
    }
  }
  return $added
}

# Name of the macro whose box this is
proc ::band_macro_name { box } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set bbox [$inst getBBox]
      if { [list [::band_um [$bbox xMin]] [::band_um [$bbox yMin]] [::band_um [$bbox xMax]] [::band_um [$bbox yMax]]] == $box } {
        return [$inst getName]
      }
    }
  }
  return "a macro"
}

set left_nets [find_violating_nets]
set crossing  [crossing_repeaters [dict keys $left_nets]]
utl::info FLW 836 "[dict size $left_nets] nets over a limit after the pass, [llength $crossing] repeaters across macros"

if { [llength $crossing] > 0 } {
  global_connect
  set new_insts [dict create]
  foreach inst $crossing {
    dict set new_insts [$inst getName] 1
  }
  # Only the new repeaters move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new_insts [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The padding of eco.tcl's own legalisation
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $scripts_dir/tie_padding.tcl
  if { [catch { detailed_placement } message] } {
    if { $message != "DPL-0033" } {
      error $message
    }
    utl::warn FLW 837 "The legaliser's closing check failed; placement is checked below without padding"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose

  # The nets that the repeaters cut lose their wires
  set rewired 0
  foreach inst $crossing {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  utl::info FLW 838 "[llength $crossing] crossing repeaters placed, $rewired more nets to reroute"
  report_figures "Crossing repeaters, before routing"
  write_db $::env(RESULTS_DIR)/${eco_stem}_unrouted.odb
}
