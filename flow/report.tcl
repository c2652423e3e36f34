# ============================================================================
# report.tcl  Timing of a routed database with its extracted parasitics
# ============================================================================
# REPORT_DB is a checkpoint in the build folder, REPORT_SPEF the path of the
# parasitics with CORNER in place of each corner's name, REPORT_FILE the
# report. A corner without its parasitics stops the report.
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(REPORT_DB)
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  set spef [string map [list CORNER $corner] $::env(REPORT_SPEF)]
  if {![file exists $spef]} {
    utl::error FLW 90 "report: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
# After the parasitics, so that the port budgets count from the register
# that the sign-off command takes as the mean (eco.tcl)
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports {test_mode scan_en}]

set file $::env(REPORT_FILE)
report_worst_slack -max -digits 3 > $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_tns -min -digits 3 >> $file
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [exec head -4 $file]
