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

# The window
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cfar_engine" } {
    lappend pins [::eco_arrival [$inst getName]/clk]
  }
}
if { [llength $pins] != 4 } {
  error "eco: [llength $pins] engine clock pins, expected 4"
}
set target [expr { [tcl::mathop::+ {*}$pins] / 4.0 + $::env(ECO_ENGINE_LATENCY) }]
set low [expr { $target - $window + $margin }]
set high [expr { $target + $window - $margin }]
puts [format "eco: engine clock pins %s ns, engine register mean %.3f ns, top sinks wanted in %.3f to %.3f ns" \
  [join [lmap value $pins { format %.3f $value }] " "] $target $low $high]

# Find the late gates and the level above each
set moves {}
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
  puts [format "eco: %s, %d registers %.3f to %.3f ns, moves from %s to %s, about %.3f ns earlier" \
    [$inst getName] [llength $sinks] $earliest $latest [$parent getName] [$grand getName] $saved]
  lappend moves [list $clock_iterm $parent $grand]
}
if { ![llength $moves] } {
  puts "eco: no gate to move"
}

# Move the gates' clock pins and reroute the nets that they leave and join.
# The fillers make room for any diode that the antenna repair adds.
remove_fillers
global_route -start_incremental
set touched {}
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
