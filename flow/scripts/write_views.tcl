# Abstract and timing view of a hardened block

# Run once a corner, with CORNERS naming that one corner. Modelled on the
# flow's generate_abstract, except that the constraints are read with
# ENGINE_VIEWS set, which leaves the clock port without a driving cell and
# gives it the transition that the top's clock driver gives. The flow's own
# SDC of the stage is not read, since its driving cell on clk would stay.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "write_views: name one corner in CORNERS, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]
set stem $::env(ABSTRACT_SOURCE)
lassign [find_sdc_file $stem.odb] stage sdc_file
read_db $::env(RESULTS_DIR)/$stem.odb

# Read the constraints
set ::env(ENGINE_VIEWS) $corner
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Read sign-off's parasitics of the corner, or the flow's, or estimate them
if { [info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne "" } {
  read_spef $::env(VIEWS_SPEF)
} elseif { $stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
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
set abstract $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "write_views: $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib from $stem"

# Add the pins' antenna areas to the LEF
# write_abstract_lef writes none, and without them the top's antenna repair
# and check_antennas pass over every engine pin. test_mode is declared but
# not read inside the engine, so it alone reaches no gate.
exec $::env(OPENROAD_EXE) -no_splash -python -exit $::env(FLOW_SCRIPTS)/pin_antennas.py \
  --odb $::env(RESULTS_DIR)/$stem.odb --lef $abstract --out $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef \
  --table $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_antennas.txt --unread test_mode >@ stdout 2>@ stderr
file delete $abstract

# Record the clock arrivals after clk without derates: the top balances its
# sinks to the mean register arrival
unset_timing_derate
set count 0
set total 0.0
set register_low 1e9
set latest 0.0
set latest_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e6 } {
    error "write_views: no clock arrival at [get_full_name $pin]"
  }
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set total [expr { $total + $arrival }]
  set register_low [expr { min($register_low, $arrival) }]
  incr count
}
if { $count == 0 } {
  error "write_views: no register clock pins"
}
set slew 0.0
foreach pin [get_pins -of_objects [get_nets clk]] {
  if { [get_property $pin direction] eq "input" } {
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
  }
}
set stream [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt w]
set parasitics [expr { [info exists ::env(VIEWS_SPEF)] ? [file tail $::env(VIEWS_SPEF)] : "the flow's parasitics" }]
puts $stream "# Written by flow/scripts/write_views.tcl from $stem and $parasitics at $corner, without derates"
puts $stream [format "registers %d\nmean %.4f\nearliest %.4f\nlatest %.4f\nlatest_pin %s\nclock_transition %.4f" \
  $count [expr { $total / $count }] $register_low $latest $latest_pin $slew]
close $stream
puts [format "write_views: %d registers, mean clock arrival %.3f ns, earliest %.3f ns, latest %.3f ns at %s" \
  $count [expr { $total / $count }] $register_low $latest $latest_pin]
