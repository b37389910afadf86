# Timing repair after the clock tree

# Hang the macro clock pins on the register tree
if { [env_var_exists_and_non_empty MACRO_CLOCK_PINS] } {
  source $::env(FLOW_SCRIPTS)/hang_macro_clocks.tcl
}
source $::env(FLOW_SCRIPTS)/split_clock_fanout.tcl
if { [env_var_exists_and_non_empty CLOCK_EARLY_SINK_LIMIT] } {
  source $::env(FLOW_SCRIPTS)/pad_early_sinks.tcl
}

# Read the constraints again, now that port budgets can follow the tree.
# Drop the port delays first, or the old ones, counted from the ideal edge,
# would stay beside the new ones and ask for hold buffers at every input.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair fanout, slew and load first: cloned clock gates share their
# enable and test-enable nets, which then drive more than eight pins
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
