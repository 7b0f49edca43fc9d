# ==============================================================================
# eco_extract.tcl    One corner's SPEF from a routed database
# ==============================================================================

# Extraction re-encodes the wires it reads (odb::orderWires) and can move
# their shapes, which the detailed router then reports as shorts. It runs in
# a session of its own, one corner at a time, and writes no database.
read_db $::env(EXTRACT_DATABASE)

# Each flow corner takes the calibre rules of its own extreme
set rc_rules {slow max fast min}
set rules    [dict get $rc_rules $::env(EXTRACT_CORNER)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(EXTRACT_SPEF)
