# Timing repair after the clock tree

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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
