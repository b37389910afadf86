# Clock window ECO on the routed top

# Run through the flow's 'run' target with FLOW_VARIANT set, so that the
# platform settings and RESULTS_DIR are those of the variant, and with the
# slow corner alone, whose arrivals the clock budget judges. ECO_START names
# the routed database, ECO_SDC its constraints and ECO_SPEF its extracted
# parasitics.
#
# The top's sinks must arrive within ECO_WINDOW of the mean engine register
# arrival: the mean engine clock pin arrival plus ECO_ENGINE_LATENCY, the
# engine's mean register arrival after its clock pin. A clock gate whose
# registers arrive later than the window, less ECO_MARGIN, takes its clock
# one buffer level nearer the root, from the net that feeds the buffer that
# drives it now, if its earliest register then stays inside the window.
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
read_spef $::env(ECO_SPEF)
# The budget is the tree's own delay, without the derates
unset_timing_derate
# Build the timing graph before asking for arrivals
report_worst_slack -max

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
set pins [::engine_pins]
set south [expr { ([lindex $pins 0] + [lindex $pins 1]) / 2.0 }]
set north [expr { ([lindex $pins 2] + [lindex $pins 3]) / 2.0 }]
set stage [expr { [::eco_arrival clock_half0_buffer_1/X] - [::eco_arrival clock_half0_buffer_0/X] }]
set stages [expr { int(round(abs($north - $south) / $stage)) }]
set early_half [expr { $north > $south ? 0 : 1 }]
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
