# ==============================================================================
# handoff_sdc.tcl    One mode's constraints written as read
# ==============================================================================

read_db $::env(HANDOFF_DATABASE)
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# With the tree built, each port budget takes the register nearest the mean
# arrival of this corner as its reference pin, and the written file keeps it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)

if {[info exists ::env(HANDOFF_NETLIST)]} {
  source [file join [file dirname [file normalize [info script]]] handoff_netlist.tcl]
}

puts "handoff_sdc: done"
