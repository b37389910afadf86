# Macro clock pins and leaf sizes, then timing repair after the clock tree

# Hang the SRAM clock pins first, so that their leaves are sized with them
source $::env(FLOW_SCRIPTS)/hang_macro_clocks.tcl
set ::macro_clock_loads {}

source $::env(FLOW_SCRIPTS)/size_clock_leaves.tcl
source $::env(FLOW_SCRIPTS)/post_cts.tcl
