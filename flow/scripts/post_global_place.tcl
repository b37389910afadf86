# Scan stitch and checks after global placement

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
if { [env_var_exists_and_non_empty MACRO_INPUT_BUFFER]
     || [env_var_exists_and_non_empty MACRO_OUTPUT_BUFFER] } {
  source $::env(FLOW_SCRIPTS)/buffer_macro_pins.tcl
}
if { [env_var_exists_and_non_empty SPARE_CELLS] } {
  source $::env(FLOW_SCRIPTS)/place_spares.tcl
}
estimate_parasitics -placement

# Stop on unconstrained endpoints, unclocked registers, loops and the like
if { ![check_setup -verbose] } {
  error "post_global_place: check_setup found timing setup problems"
}
source $::env(FLOW_SCRIPTS)/check_macros.tcl

# Report utilization over the rows, which exclude macros and their keep-outs
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set utilization [expr { 100.0 * $cell_area / $row_area }]
puts [format "post_global_place: %d cells, %.0f um2 over %.0f um2 of rows, utilization %.1f%% (target %s%%)" \
  $cells [expr { $cell_area / $dbu2 }] [expr { $row_area / $dbu2 }] $utilization \
  [env_var_or_empty UTILIZATION_TARGET]]

# Report timing at placement
set report $::env(REPORTS_DIR)/3_global_place_timing.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 >> $report
}
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns
report_worst_slack -max
report_worst_slack -min
