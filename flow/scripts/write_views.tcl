# Abstract and timing view of a hardened block

# Run once a corner, with CORNERS naming that one corner. Modelled on the
# flow's generate_abstract, except that the constraints are read again with
# ENGINE_VIEWS set, which leaves the clock port without a driving cell:
# write_timing_model would add that cell's delay to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)
lassign [find_sdc_file $stem.odb] stage sdc_file
load_design $stem.odb [file tail $sdc_file]
if { [llength $::env(CORNERS)] != 1 } {
  error "write_views: name one corner in CORNERS, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]

# Read the constraints again
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::env(ENGINE_VIEWS) 1
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)

# Extract or estimate the parasitics
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif { $stage >= 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# Write the views
file mkdir $::env(VIEWS_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
puts "write_views: $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib from $stem"
