# Clock tree completion and timing repair

# Hang the SRAM clock pins on register leaves of clk. The shared
# post_cts.tcl hangs every recorded macro clock pin again on the nearest
# leaf of any clock, which is fclk for the reorder SRAMs, so the record is
# emptied once they hang.
source $::env(TOP_FLOW_DIR)/hang_sram_clocks.tcl
set ::macro_clock_loads {}

# Bring the top's sinks to the engines' register arrival
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement

# Read the constraints again, then repair setup and hold
source $::env(FLOW_SCRIPTS)/post_cts.tcl
