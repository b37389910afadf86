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
set abstract $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Add the pins' antenna areas to the LEF
# The engines' gate areas come from their own LEF as the top's flow read it.
# ahb_trans[0] is not read, since a slave with no wait state treats NONSEQ
# and SEQ alike.
exec $::env(OPENROAD_EXE) -no_splash -python -exit $::env(FLOW_SCRIPTS)/pin_antennas.py \
  --odb $database --lef $abstract --out $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef \
  --table $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_antennas.txt --unread {ahb_trans[0]} >@ stdout 2>@ stderr
file delete $abstract

# Measure the clock tree paths of clk. write_timing_model takes them through
# the engines' clock pins and can give a minimum above the maximum, so they
# are taken here from every register and SRAM clock pin of the top and every
# engine register (the engine pin plus its own view's tree), without derates.
unset_timing_derate
set engine_lib [lsearch -inline $::env([string toupper $corner]_LIB_FILES) *cfar_engine*]
set stream [open $engine_lib]
set engine_text [read $stream]
close $stream
set engine_paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $engine_text -> rise fall] } {
    error "write_views: no $kind in $engine_lib"
  }
  dict set engine_paths $kind rise $rise
  dict set engine_paths $kind fall $fall
}
set tree {}
foreach edge {rise fall} {
  dict set tree $edge low 1e9
  dict set tree $edge high -1e9
}
proc ::widen { tree edge low high } {
  dict set tree $edge low [expr { min([dict get $tree $edge low], $low) }]
  dict set tree $edge high [expr { max([dict get $tree $edge high], $high) }]
  return $tree
}
# Arrivals of the falling edge count from the edge itself
set edge_time [dict create rise 0.0 fall [expr { [get_property [get_clocks clk] period] / 2.0 }]]
set earliest_pin ""
set earliest_time 1e9
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "cfar_engine" } {
    continue
  }
  if { [get_property $pin arrival_min_rise] < $earliest_time } {
    set earliest_time [get_property $pin arrival_min_rise]
    set earliest_pin [get_full_name $pin]
  }
  foreach edge {rise fall} {
    set offset [dict get $edge_time $edge]
    set tree [::widen $tree $edge [expr { [get_property $pin arrival_min_$edge] - $offset }] \
      [expr { [get_property $pin arrival_max_$edge] - $offset }]]
  }
}
foreach inst [get_cells -filter "ref_name == cfar_engine"] {
  set pin [get_pins [get_full_name $inst]/clk]
  foreach edge {rise fall} {
    set offset [dict get $edge_time $edge]
    set tree [::widen $tree $edge \
      [expr { [get_property $pin arrival_min_$edge] - $offset + [dict get $engine_paths min_clock_tree_path $edge] }] \
      [expr { [get_property $pin arrival_max_$edge] - $offset + [dict get $engine_paths max_clock_tree_path $edge] }]]
  }
}
foreach edge {rise fall} {
  if { [dict get $tree $edge low] > [dict get $tree $edge high] } {
    error "write_views: no clock arrival at the registers of clk"
  }
}

# Write them into the view, and name the writer in its comment
set origin "Written by flow/angle_cfar/write_views.tcl from 6_final and [file tail $parasitics] at $corner"
set stream [open $liberty r]
set text [read $stream]
close $stream
if { [regsub {comment\s*:\s*"";} $text "comment : \"$origin\";" text] != 1 } {
  error "write_views: no empty comment in $liberty"
}
set clock_pin [string first {pin("clk") } $text]
set clock_end [string first {pin(} $text [expr { $clock_pin + 10 }]]
if { $clock_pin < 0 || $clock_end < 0 } {
  error "write_views: no clk pin in $liberty"
}
set group [string range $text $clock_pin [expr { $clock_end - 1 }]]
foreach {kind bound} {min_clock_tree_path low max_clock_tree_path high} {
  set pattern "(timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\")\[0-9.\]+(\"\\);\\s*.\\s*cell_fall\\(scalar\\) .\\s*values\\(\")\[0-9.\]+(\")"
  set value [format "\\1%.5f\\2%.5f\\3" [dict get $tree rise $bound] [dict get $tree fall $bound]]
  if { [regsub $pattern $group $value group] != 1 } {
    error "write_views: no $kind on clk in $liberty"
  }
}
set text [string replace $text $clock_pin [expr { $clock_end - 1 }] $group]
puts [format "write_views: clk clock tree paths %.3f to %.3f ns (rise), %.3f to %.3f ns (fall), earliest register %s" \
  [dict get $tree rise low] [dict get $tree rise high] [dict get $tree fall low] [dict get $tree fall high] $earliest_pin]
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "write_views: $liberty from 6_final at $corner, constraints [file tail $::env(VIEWS_SDC)]"
