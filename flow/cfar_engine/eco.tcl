# Fanout ECO on the routed engine

# Run through the flow's 'run' target with FLOW_VARIANT set, so that the
# platform settings and RESULTS_DIR are those of the variant. ECO_START names
# the routed database to start from and ECO_SDC its constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set max_fanout 8
set buffer_cell $::env(ECO_BUFFER_CELL)

# Find drivers over the fanout limit
# Antenna diodes are left out of the count, as sign-off leaves them out.
set overloaded {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      if { [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        lappend loads $iterm
      }
    }
  }
  if { $driver ne "" && [llength $loads] > $max_fanout } {
    lappend overloaded [list $net $driver $loads]
  }
}
puts "eco: [llength $overloaded] driver(s) over a fanout of $max_fanout"

# Free the sites that the new buffers need
remove_fillers
global_route -start_incremental

# Buffer the far loads of each overloaded driver
# The driver keeps its nearest loads. The farthest ones are split, in order
# of x, among as few buffers as keep every pin at the limit, and each buffer
# is placed at the centre of its own loads. The tool appends a number to
# the buffer and net names given.
set dbu [$block getDbUnitsPerMicron]
set added {}
set touched {}
foreach entry $overloaded {
  lassign $entry net driver loads
  set net_name [$net getName]
  lassign [$driver getAvgXY] - driver_x driver_y
  set count [llength $loads]
  set buffers [expr { int(ceil(double($count - $max_fanout) / ($max_fanout - 1))) }]
  set moved [expr { max($count - ($max_fanout - $buffers), ($count + 1) / 2) }]

  set by_distance {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend by_distance [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y $iterm]
  }
  set far [lsort -real -index 1 [lrange [lsort -real -decreasing -index 0 $by_distance] 0 [expr { $moved - 1 }]]]

  set group_size [expr { int(ceil(double($moved) / $buffers)) }]
  for { set first 0 } { $first < $moved } { incr first $group_size } {
    set group [lrange $far $first [expr { $first + $group_size - 1 }]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load - x y iterm
      lappend pins [get_pins [$iterm getName]]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $group] / $dbu }]
    set y [expr { $sum_y / [llength $group] / $dbu }]
    set buffer [insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $buffer_cell \
      -buffer_name eco_fanout_ -net_name eco_fanout_net_ -location [list $x $y]]
    set name [get_full_name $buffer]
    set new_net [[[$block findInst $name] findITerm X] getNet]
    lappend added $name
    lappend touched [$new_net getName]
    puts [format "eco: %s (%s) at (%.1f, %.1f) takes %d of %d loads of %s from %s" \
      $name $buffer_cell $x $y [llength $group] $count $net_name [$driver getName]]
  }
  lappend touched $net_name
}

# Delay the SRAM inputs that are short of hold
# Timed on the routed engine before any change, so the fanout buffers
# above do not count. Each delay cell sits beside its pin.
set hold_target $::env(ECO_HOLD_TARGET)
set hold_setup $::env(ECO_HOLD_SETUP)
set short {}
foreach inst [$block getInsts] {
  if { ![string match RM_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold eq "" || $hold > 1e6 || $hold >= $hold_target } {
      continue
    }
    if { $setup eq "" || $setup < $hold_setup } {
      puts [format "eco: %s, hold %.3f ns, left: setup %s ns leaves no room" $name $hold $setup]
      continue
    }
    lappend short [list $name $hold $setup $iterm]
  }
}
foreach entry $short {
  lassign $entry name hold setup iterm
  set net_name [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] - x y
  set buffer [insert_buffer -net [get_nets $net_name] -load_pins [get_pins $name] \
    -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name eco_hold_ -net_name eco_hold_net_ \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]
  set buffer_name [get_full_name $buffer]
  lappend added $buffer_name
  lappend touched $net_name [[[[$block findInst $buffer_name] findITerm X] getNet] getName]
  puts [format "eco: %s, hold %.3f ns, setup %.3f ns, gets %s" $name $hold $setup $buffer_name]
}
puts "eco: [llength $short] SRAM input(s) delayed for hold"

# Legalise only the new cells
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco: %s legalised at (%.2f, %.2f)" $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
check_placement

# Drop the old wiring of every touched net
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route in detail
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

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}

# Report the changes
puts "eco: cells added: [llength $added] ([join $added {, }])"
puts "eco: nets given new wiring: [llength $touched] ([join $touched {, }])"
foreach entry $overloaded {
  set driver [lindex $entry 1]
  set loads 0
  foreach iterm [[$driver getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  puts "eco: [$driver getName] now drives $loads loads"
}

# Write the fill stage of the variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
