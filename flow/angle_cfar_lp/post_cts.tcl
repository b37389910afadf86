# SRAM clock pins and leaf sizes, then the clock tree completion and timing repair

# Hang the SRAM clock pins first, so that their leaves are sized with them
source $::env(TOP_FLOW_DIR)/hang_sram_clocks.tcl
set ::macro_clock_loads {}

source $::env(FLOW_SCRIPTS)/size_clock_leaves.tcl
source $::env(TOP_FLOW_DIR)/post_cts.tcl
