# Abstract and timing view of the top

# Run once a corner, with CORNERS naming that one corner. The engines are
# macros here, timed by their own Liberty views of that corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "write_views: name one corner in CORNERS, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(VIEWS_SPEF)
foreach file [list $database $parasitics $::env(VIEWS_SDC)] {
  if { ![file exists $file] } {
    error "write_views: no $file"
  }
}
read_db $database

# Read the parasitics
# They go in ahead of the constraints, so that the port budgets refer to the
# register nearest the mean of the extracted clock arrivals.
source $::env(LAYER_PARASITICS_FILE)
read_spef $parasitics

# Read the constraints
# TOP_VIEWS leaves clk and fclk without a driving cell, whose delay
# write_timing_model would otherwise add to every arc. The flow's free scan
# enable is dropped, so that the views are those of the functional mode.
set ::env(TOP_VIEWS) 1
unset -nocomplain ::env(SDC_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the views
file mkdir $::env(VIEWS_DIR)
set liberty $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $liberty
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Name the writer in the Liberty comment
set origin "Written by flow/angle_cfar/write_views.tcl from 6_final and [file tail $parasitics] at $corner"
set stream [open $liberty r]
set text [read $stream]
close $stream
if { [regsub {comment\s*:\s*"";} $text "comment : \"$origin\";" text] != 1 } {
  error "write_views: no empty comment in $liberty"
}
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "write_views: $liberty from 6_final at $corner, constraints [file tail $::env(VIEWS_SDC)]"
