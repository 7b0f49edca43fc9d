# ==============================================================================
# handoff_netlist.tcl    Final netlists with and without supply pins
# ==============================================================================

# Taps and fill have no signal pin and are left out, as in the flow's own
# 6_final.v. The hardened blocks and macros stay.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWER_NETLIST)
