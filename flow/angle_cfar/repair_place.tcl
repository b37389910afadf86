# Setup repair at placement

estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_worst_slack -max
