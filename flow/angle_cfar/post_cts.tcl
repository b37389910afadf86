# Clock tree completion and timing repair

# Rebuild the scan enable and buffer the SRAM inputs
source $::env(TOP_FLOW_DIR)/scan_enable_tree.tcl
source $::env(TOP_FLOW_DIR)/buffer_sram_inputs.tcl

# Hang the SRAM clock pins on register leaves of clk. The shared
# post_cts.tcl hangs every recorded macro clock pin again on the nearest
# leaf of any clock, which is fclk for the reorder SRAMs, so the record is
# emptied once they hang.
source $::env(TOP_FLOW_DIR)/hang_sram_clocks.tcl
set ::macro_clock_loads {}

# Bring the top's sinks to the engines' register arrival
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
global_connect
detailed_placement

# SRAM inputs get more hold margin than the rest through the uncertainty
# at their clock pins, which stays in the flow's constraints only
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks
puts "post_cts: hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns at [llength $sram_clocks] SRAM clock pins"

# Read the constraints again, then repair setup and hold.
# Hold is repaired here with more margin than at global routing: the
# routed clock leaves spread wider than the placement estimate, and the
# scan hops between neighbouring flops on different leaves lost up to
# 0.07 ns at global routing, where repair could no longer mend them.
set global_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
source $::env(FLOW_SCRIPTS)/post_cts.tcl
set ::env(HOLD_SLACK_MARGIN) $global_hold_margin

# Engine inputs held to the partition's least input delay, which the
# repair above does not see
source $::env(TOP_FLOW_DIR)/engine_input_hold.tcl
detailed_placement
global_connect
