# ==============================================================================
# eco_route.tcl    Routing, antenna repair and fill of the ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_STEM names the pass, as in eco.tcl
if { ![info exists ::env(ECO_STEM)] } {
  utl::error FLW 825 "ECO_STEM is not set"
}
set eco_stem $::env(ECO_STEM)
set unrouted $::env(RESULTS_DIR)/${eco_stem}_unrouted.odb
read_db $unrouted

set block       [ord::get_db_block]
set scripts_dir [file dirname [file normalize [info script]]]
set drc_report  $::env(REPORTS_DIR)/${eco_stem}_drc.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# A detailed route on the routed top can stop with DRT-1231 on a pin of a net
# that the ECO did not touch. A second detailed_route in the same session
# then keeps the markers of the stopped one and never reaches zero, so this
# session clears the failing nets with every net that it routed, saves the
# database in place of its input and stops. The stage's next session starts
# from there.
proc route_detailed { } {
  global block drc_report eco_nets session_insts unrouted

  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  set output [utl::teeStringEnd]

  if { $failed } {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if { $message != "DRT-1231" || [llength $pins] == 0 } {
      error $message
    }
    set cleared $eco_nets
    foreach { match pin } $pins {
      set net [[$block findITerm $pin] getNet]
      utl::warn FLW 991 "DRT-1231 on $pin ([$net getName])"
      lappend cleared $net
    }
    foreach inst [$block getInsts] {
      if { ![dict exists $session_insts [$inst getName]] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
            lappend cleared [$iterm getNet]
          }
        }
      }
    }
    foreach net [lsort -unique $cleared] {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_db $unrouted
    utl::error FLW 992 "Detailed routing stopped with DRT-1231; its nets are\
      cleared in [file tail $unrouted] for the next session"
  }

  # Markers stop the stage, since an antenna round or the GDS would only
  # carry them on
  if { ![file exists $drc_report] } {
    utl::error FLW 993 "Detailed routing wrote no report $drc_report"
  }
  set report [open $drc_report]
  set markers_text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type:} $markers_text]
  if { $markers == 0 } {
    return
  }

  # A marker left on a signal net clears that net's wire, and the stage's
  # next session routes it afresh, as after DRT-1231. On the routed top of
  # run top_tree_pass the ECO's route left one short of u_pll/fbdiv[2]'s
  # net against a VSS strap at the PLL's pins, which the same session's
  # further iterations kept.
  set marked {}
  foreach { match name } [regexp -all -inline {net:(\S+)} $markers_text] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      lappend marked $net
    }
  }
  if { [llength $marked] == 0 } {
    utl::error FLW 994 "Detailed routing left $markers violations, listed in $drc_report"
  }
  foreach net [lsort -unique $marked] {
    utl::warn FLW 997 "Marker on [$net getName]: its wire is cleared for the next session"
    odb::dbWire_destroy [$net getWire]
  }
  write_db $unrouted
  utl::error FLW 992 "Detailed routing left $markers violations; the nets of those markers\
    are cleared in [file tail $unrouted] for the next session"
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

source $scripts_dir/route_setup.tcl

# met5 carries the PLL's east pins at the top, one track a pin, as in
# top_route_setup.tcl
if { $::env(MAX_ROUTING_LAYER) == "met5" } {
  set_global_routing_layer_adjustment met5 0.0
}

# Core straps inside the PLL's halo
# The core's met4 straps run through the PLL's halo 5 and 18 um east of its
# pins, where no cell stands to use them. Rerouting around the PLL, the
# ECO's detailed route left u_pll/fbdiv[2]'s net in a met4 short against
# the VSS strap at 240 um, in each of three sessions (the route stage had
# routed it clean). The straps and the via stacks on them are cut between
# the PLL's edge and the halo's east edge over the PLL's pin band, one
# track beyond its end pins, so that the pins' nets leave on met4 and met5
# freely. The straps stay joined to the grid above and below the band.
if { [info exists ::env(FLOORPLAN_DATA)] } {
  source $::env(FLOORPLAN_DATA)
}
if { [info exists floorplan_pll] } {
  set dbu   [$block getDbUnitsPerMicron]
  set met4  [[ord::get_db_tech] findLayer met4]
  set pll   [$block findInst $floorplan_pll]
  set low   ""
  set high  ""
  foreach iterm [$pll getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    if { $low == "" || [$box yMin] < $low } {
      set low [$box yMin]
    }
    if { $high == "" || [$box yMax] > $high } {
      set high [$box yMax]
    }
  }
  set low    [expr {$low - round(3.4 * $dbu)}]
  set high   [expr {$high + round(3.4 * $dbu)}]
  set west   [[$pll getBBox] xMax]
  set east   [expr {round([lindex $floorplan_pll_keepout 2] * $dbu)}]
  set straps 0
  set stacks 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      set boxes {}
      foreach box [$wire getWires] {
        lappend boxes $box
      }
      foreach box $boxes {
        if { [$box xMin] < $west || [$box xMax] > $east
             || [$box yMax] <= $low || [$box yMin] >= $high } {
          continue
        }
        if { [$box isVia] } {
          odb::dbSBox_destroy $box
          incr stacks
          continue
        }
        if { [$box getTechLayer] != $met4 } {
          continue
        }
        set x0    [$box xMin]
        set x1    [$box xMax]
        set y0    [$box yMin]
        set y1    [$box yMax]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if { $y0 < $low } {
          odb::dbSBox_create $wire $met4 $x0 $y0 $x1 $low $shape
        }
        if { $y1 > $high } {
          odb::dbSBox_create $wire $met4 $x0 $high $x1 $y1 $shape
        }
        incr straps
      }
    }
  }
  utl::info FLW 998 "$straps met4 straps cut and $stacks vias removed in the PLL's halo over its pin band"
}

# Nets without a wire are those of the ECO and of a stopped session
set eco_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" } {
    lappend eco_nets $net
  }
}
set session_insts [dict create]
foreach inst [$block getInsts] {
  dict set session_insts [$inst getName] 1
}
utl::info FLW 990 "[llength $eco_nets] nets without a wire"

# Global routing skips every net that still has its wire
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_stem}.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
route_detailed

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# Rerouted nets can break the antenna rule again. Any net that breaks it is
# repaired, since comparing counts with the routed input let a new net take
# the place of one that the ECO mended. Each round costs a whole detailed
# route, so the rounds stop once one leaves the count where it was.
set antennas_before [[odb::dbIntProperty_find $block eco_antennas_before] getValue]
set antennas_after  [check_antennas]
set previous -1
for { set round 1 } { $round <= 3 && $antennas_after > 0 && $antennas_after != $previous } { incr round } {
  set previous $antennas_after
  repair_antennas
  route_detailed
  set antennas_after [check_antennas]
}
utl::info FLW 995 "Antenna nets: $antennas_before before the ECO, $antennas_after after"
check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas.log

# ------------------------------------------------------------------------------
# Fill and supply pins
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
# Legality without the tie cells' padding, as in eco.tcl: one routed tie
# cell (u_lane0_10) abuts a diode that the route stage placed
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
global_connect
source $scripts_dir/eco_keepout.tcl

if { ![design_is_routed] } {
  utl::error FLW 996 "Design has unrouted nets after the ECO"
}
write_db $::env(RESULTS_DIR)/${eco_stem}.odb
