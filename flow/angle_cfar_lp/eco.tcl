# Clock window and setup ECO on the routed top, release 1.3

# Run through the flow's 'run' target with FLOW_VARIANT set, so that the
# platform settings and RESULTS_DIR are those of the variant, and with the
# slow corner alone, whose arrivals the clock budget judges. ECO_START names
# the routed database, ECO_SDC its constraints, ECO_SPEF the flow's
# extraction and ECO_EXTRACTED_SPEF sign-off's extraction of it at the slow
# corner, whose loads carry sign-off's capacitance scale.
#
# The top's sinks must arrive within ECO_WINDOW of the mean engine register
# arrival: the mean engine clock pin arrival plus ECO_ENGINE_LATENCY, the
# engine's mean register arrival after its clock pin. A clock gate whose
# registers arrive later than the window, less ECO_MARGIN, takes its clock
# one buffer level nearer the root, from the net that feeds the buffer that
# drives it now, if its earliest register then stays inside the window.
#
# Release 1.1's clock window ECO, with one step added: setup is repaired on
# sign-off's extraction to ECO_SETUP_MARGIN before the wires are redone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "eco: name one corner in CORNERS, not $::env(CORNERS)"
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
# The budget is the tree's own delay, without the derates
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLOCK_GATE_CELL) gate_master_name gate_pins
lassign [split $gate_pins :] - gate_clock_pin gate_output_pin
set window $::env(ECO_WINDOW)
set margin $::env(ECO_MARGIN)

proc ::eco_arrival { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "eco: no pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value < -1e6 || $value > 1e6 } {
    error "eco: no clock arrival at $name"
  }
  return $value
}

# Register and macro clock pins below a net, through buffers and gates
proc ::eco_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output NULL
    foreach pin {X GCLK} {
      set candidate [$inst findITerm $pin]
      if { $candidate ne "NULL" && [$candidate getNet] ne "NULL" } {
        set output $candidate
      }
    }
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    if { $output ne "NULL" } {
      lappend sinks {*}[::eco_sinks [$output getNet]]
    } elseif { [$inst findITerm X] eq "NULL" } {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Balance the trunk's two halves
# The routed north half (u_engine2, u_engine3 and the top's taps 2 and 3)
# came out up to 0.12 ns later than the south half, which the placement
# estimate of the clock tree stage does not see. Whole trunk stages go in
# front of the earlier half, as many as bring it nearest the later one.
proc ::engine_pins { } {
  set pins {}
  foreach index {0 1 2 3} {
    lappend pins [::eco_arrival u_engine$index/clk]
  }
  return $pins
}
# Read the engine pins on the flow's extraction for the record, then decide
# on sign-off's, which the flat clock report reads too
read_spef $::env(ECO_SPEF)
report_worst_slack -max
set pins [::engine_pins]
puts [format "eco: engine clock pins %s ns on the flow's extraction, %.3f ns apart" \
  [join [lmap value $pins { format %.3f $value }] " "] \
  [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]]
read_spef $::env(ECO_EXTRACTED_SPEF)
report_worst_slack -max
set pins [::engine_pins]
puts [format "eco: engine clock pins %s ns on sign-off's extraction, %.3f ns apart" \
  [join [lmap value $pins { format %.3f $value }] " "] \
  [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]]
set south [expr { ([lindex $pins 0] + [lindex $pins 1]) / 2.0 }]
set north [expr { ([lindex $pins 2] + [lindex $pins 3]) / 2.0 }]
set stage [expr { [::eco_arrival clock_half0_buffer_1/X] - [::eco_arrival clock_half0_buffer_0/X] }]
set stages [expr { int(round(abs($north - $south) / $stage)) }]
set early_half [expr { $north > $south ? 0 : 1 }]
# A stage delays every sink of its half after hold repair, so it goes in
# only where the pins are further apart than ECO_PIN_SPREAD. In a clean run
# of a6daaf0 a stage for a difference of 0.059 ns between the halves put the
# pins 0.042 ns apart, and the south half's SRAM u_desc_mem then missed hold
# by 0.0002 ns at sign-off.
set pin_spread [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]
if { $pin_spread <= $::env(ECO_PIN_SPREAD) } {
  puts [format "eco: engine clock pins %.3f ns apart, within %.3f ns: no trunk stage" $pin_spread $::env(ECO_PIN_SPREAD)]
  set stages 0
}
puts [format "eco: engine clock pins %s ns, south half %.3f ns, north half %.3f ns, one trunk stage %.3f ns" \
  [join [lmap value $pins { format %.3f $value }] " "] $south $north $stage]

# Fillers go first, to leave room for new cells and diodes
remove_fillers
global_route -start_incremental
set touched {}
set trunk_master [[$block findInst clock_half0_buffer_0] getMaster]
set added {}

# The trunk is held against changes: free it for the new stages
set held {}
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
  }
}
for { set index 0 } { $index < $stages } { incr index } {
  set first [$block findInst clock_half${early_half}_buffer_0]
  set input [[$first findITerm A] getNet]
  lassign [$first getLocation] x y
  set name clock_half${early_half}_eco$index
  insert_buffer -buffer_cell [$trunk_master getName] -load_pins [get_pins clock_half${early_half}_buffer_0/A] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name $name -net_name $name
  lappend touched [$input getName]
  lappend added {*}[lmap inst [$block getInsts] { expr { [string match ${name}* [$inst getName]] ? $inst : [continue] } }]
}
# SRAM outputs near their load limit
# The flow repairs load on the placement estimate with 20% to spare, and
# in the same run u_rob1's A_DOUT[49] drove 221 um of routed wire to its
# first buffer, 65.02 fF at sign-off against the SRAM's 64 fF. Each SRAM
# output whose load, scaled as sign-off scales capacitance at the slow
# corner (ECO_CAP_SCALE), comes within ECO_CAP_MARGIN of the limit in the
# SRAM's slow view gets a buffer just outside the keep-out, beside its pin.
proc ::eco_net_load { net_name } {
  # The database escapes the brackets of bus bits; timing names do not
  sta::redirect_string_begin
  report_net -digits 5 [string map {"\\\[" "\[" "\\\]" "\]"} $net_name]
  set text [sta::redirect_string_end]
  if { ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high] } {
    error "eco: no capacitance for $net_name"
  }
  return [expr { $high eq "" ? $low : $high }]
}
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set capped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match RM_IHPSG13_* $master] } {
    continue
  }
  set lib [lsearch -inline $::env(SLOW_LIB_FILES) *${master}_slow*]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if { ![regexp {max_capacitance\s*:\s*([0-9.]+)} $text -> limit] } {
    error "eco: no max_capacitance in $lib"
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set net_name [$net getName]
    set load [expr { [::eco_net_load $net_name] * $::env(ECO_CAP_SCALE) }]
    if { $load < $limit * (1.0 - $::env(ECO_CAP_MARGIN)) } {
      continue
    }
    # Step out from the pin's side past the keep-out
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
    set gaps [dict create \
      south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }] \
      west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }]]
    switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
      south { set y [expr { [$box yMin] / double($dbu) - $halo_y - 2.0 }] }
      north { set y [expr { [$box yMax] / double($dbu) + $halo_y + 2.0 }] }
      west { set x [expr { [$box xMin] / double($dbu) - $halo_x - 2.0 }] }
      east { set x [expr { [$box xMax] / double($dbu) + $halo_x + 2.0 }] }
    }
    set buffer [insert_buffer -net [get_nets $net_name] -buffer_cell $::env(ECO_CAP_BUFFER) \
      -buffer_name eco_cap_ -net_name eco_cap_net_ -location [list $x $y]]
    set buffer_name [get_full_name $buffer]
    set short_net [[[[$block findInst $buffer_name] findITerm A] getNet] getName]
    lappend added [$block findInst $buffer_name]
    lappend touched $net_name $short_net
    incr capped
    puts [format "eco: %s/%s drives %.1f fF against %.1f fF, gets %s at (%.1f, %.1f)" \
      [$inst getName] [[$iterm getMTerm] getName] [expr { $load * 1000 }] [expr { $limit * 1000 }] $buffer_name $x $y]
  }
}
puts "eco: $capped SRAM output(s) buffered for load"

if { [llength $added] } {
  # Legalise the new stages alone: every other cell keeps its place
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0 } {
        lappend touched [$net getName]
      }
    }
  }
  set pins [::engine_pins]
}
# New cells get their supplies before they are held: global_connect passes
# over dont_touch cells, and a trunk stage added in a clean run of a6daaf0
# kept its VDD and VSS pins open
global_connect
foreach object [concat $held $added] {
  $object setDoNotTouch 1
}
puts [format "eco: %d trunk stage(s) in front of half %d, engine clock pins now %s ns" $stages $early_half \
  [join [lmap value $pins { format %.3f $value }] " "]]

# The window
set target [expr { [tcl::mathop::+ {*}$pins] / 4.0 + $::env(ECO_ENGINE_LATENCY) }]
set low [expr { $target - $window + $margin }]
set high [expr { $target + $window - $margin }]
puts [format "eco: engine clock pins %s ns, engine register mean %.3f ns, top sinks wanted in %.3f to %.3f ns" \
  [join [lmap value $pins { format %.3f $value }] " "] $target $low $high]

# Find the late gates and the level above each, latest first. A net takes
# moved gates only up to the fanout limit of its driver.
set max_fanout 8
set candidates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master_name } {
    continue
  }
  set clock_iterm [$inst findITerm $gate_clock_pin]
  set output [[$inst findITerm $gate_output_pin] getNet]
  if { $output eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
    continue
  }
  set sinks [::eco_sinks $output]
  if { ![llength $sinks] } {
    continue
  }
  set arrivals [lmap sink $sinks { ::eco_arrival $sink }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if { $latest <= $high } {
    continue
  }
  # The clock net's driver must be a buffer of the tree below the taps
  set parent [$clock_iterm getNet]
  set driver NULL
  foreach iterm [$parent getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set buffer [expr { $driver eq "NULL" ? "" : [[$driver getInst] getName] }]
  if { ![string match clkbuf_* $buffer] } {
    puts [format "eco: %s, %d registers up to %.3f ns, left: its clock comes from %s, not a tree buffer" \
      [$inst getName] [llength $sinks] $latest [expr { $buffer eq "" ? "no driver" : $buffer }]]
    continue
  }
  set grand [[[$driver getInst] findITerm A] getNet]
  set saved [expr { [::eco_arrival "$buffer/X"] - [::eco_arrival "$buffer/A"] }]
  if { $earliest - $saved < $low } {
    puts [format "eco: %s, %d registers %.3f to %.3f ns, left: one level earlier (%.3f ns) puts the earliest before the window" \
      [$inst getName] [llength $sinks] $earliest $latest $saved]
    continue
  }
  lappend candidates [list $latest $inst $earliest $sinks $clock_iterm $parent $grand $saved]
}
set moved {}
set moves {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate latest inst earliest sinks clock_iterm parent grand saved
  set loads [llength [lmap iterm [$grand getITerms] { expr { [$iterm isInputSignal] && \
    [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? 1 : [continue] } }]]
  set count [expr { [dict exists $moved [$grand getName]] ? [dict get $moved [$grand getName]] : 0 }]
  if { $loads + $count >= $max_fanout } {
    puts [format "eco: %s, %d registers %.3f to %.3f ns, left: %s already drives %d pins" \
      [$inst getName] [llength $sinks] $earliest $latest [$grand getName] [expr { $loads + $count }]]
    continue
  }
  dict incr moved [$grand getName]
  puts [format "eco: %s, %d registers %.3f to %.3f ns, moves from %s to %s, about %.3f ns earlier" \
    [$inst getName] [llength $sinks] $earliest $latest [$parent getName] [$grand getName] $saved]
  lappend moves [list $clock_iterm $parent $grand]
}
if { ![llength $moves] } {
  puts "eco: no gate to move"
}

# Repair setup on sign-off's extraction, with the constraints' derates.
# At global routing in run R13 preview the descriptor inputs into
# u_desc_queue read 0.27 ns short on the router's estimate, where release
# 1.1 had 0.06 ns to spare, and the repair there could not mend them. The
# routed top read +0.07 ns here, so the step changed nothing in that run.
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
detailed_placement
report_worst_slack -max

# Reroute every net of a cell that the repair added, resized or moved
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $placed_before $name] && [dict get $placed_before $name] eq $now } {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0 } {
      lappend touched [$net getName]
    }
  }
}
puts "eco: setup repair added, resized or moved $repaired cells"

# Move the gates' clock pins and reroute the nets that they leave and join.
# The fillers make room for any diode that the antenna repair adds.
foreach move $moves {
  lassign $move clock_iterm parent grand
  $clock_iterm disconnect
  $clock_iterm connect $grand
  foreach net [list $parent $grand] {
    if { [lsearch -exact $touched [$net getName]] < 0 } {
      lappend touched [$net getName]
    }
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the new wires break
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}
puts "eco: gates moved: [llength $moves]; nets given new wiring: [llength $touched] ([join $touched {, }])"

# Write the fill stage of the variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
