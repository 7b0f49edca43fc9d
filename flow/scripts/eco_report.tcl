# ==============================================================================
# eco_report.tcl    One mode's slack and limits on extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DATABASE)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPORT_SPEF)_$corner.spef
}

# Read on the extracted layout for the port budgets, and the SPEF again for
# the SDC's set_load
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPORT_SPEF)_$corner.spef
}

set mode [file rootname [file tail $::env(REPORT_SDC)]]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 985 [format "%s, %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns)" \
    $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
utl::info FLW 986 [format "%s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" \
  $mode [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators -max_count 10
