# Spare cell ECO on the routed top

# Run through the flow's 'run' target with FLOW_VARIANT set. ECO_START is
# the routed top, ECO_EDITS the functional edits that spare_eco_patch.py
# derived, ECO_HOLD the hold endpoints to mend, one file a mode. The script
# only reconnects spare cells placed in the base layers: it adds, removes,
# moves and resizes no cell, and the router is kept above Metal1.
package require json
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}
set report [open $::env(ECO_REPORT) w]

proc ::spare_eco_touch { net } {
  if { [lsearch -exact $::touched [$net getName]] < 0 } {
    lappend ::touched [$net getName]
  }
}

# Names as the netlists print them, with brackets escaped as the database keeps them
proc ::spare_eco_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc ::spare_eco_inst { name } {
  foreach form [list $name [::spare_eco_name $name]] {
    set inst [$::block findInst $form]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "spare_eco: no instance $name"
}

# Port bits keep their brackets bare, other nets have them escaped. Only the
# change's own nets are created.
proc ::spare_eco_net { name } {
  foreach form [list $name [::spare_eco_name $name]] {
    set net [$::block findNet $form]
    if { $net ne "NULL" } {
      return $net
    }
  }
  if { ![string match spare_eco_* $name] } {
    error "spare_eco: no net $name"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc ::spare_eco_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

# Move one pin to another net. Spares and their tie nets are held against
# the flow's repairs, so the hold is lifted for the edit and put back.
proc ::spare_eco_connect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach wire [list $old $net] {
    if { $wire ne "NULL" && [$wire isDoNotTouch] } {
      $wire setDoNotTouch 0
      lappend ::held_nets $wire
    }
  }
  if { $old ne "NULL" } {
    ::spare_eco_touch $old
    lappend ::losing [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  ::spare_eco_touch $net
  $inst setDoNotTouch $held
}
set held_nets {}
set losing {}

# Take a spare's input off its tie net
proc ::spare_eco_release { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "spare_eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { [$iterm isInputSignal] && ($old eq "NULL" || ![string match spare_* [$old getName]]) } {
    error "spare_eco: [$inst getName]/$pin is on [$old getName], not on a spare tie net"
  }
  if { ![$iterm isInputSignal] && $old ne "NULL" } {
    error "spare_eco: [$inst getName]/$pin already drives [$old getName]"
  }
  return $iterm
}

# Wire the spares of the functional change
set edits [json::json2dict [read [open $::env(ECO_EDITS)]]]
foreach spare [dict get $edits spares] {
  set inst [::spare_eco_inst [dict get $spare instance]]
  if { [[$inst getMaster] getName] ne [dict get $spare cell] } {
    error "spare_eco: no spare [dict get $spare instance] of [dict get $spare cell]"
  }
  dict for {pin name} [dict get $spare pins] {
    ::spare_eco_connect [::spare_eco_release $inst $pin] [::spare_eco_net $name]
  }
  lappend used [$inst getName]
  puts $report [format "function %s %s cluster %d at %.1f %.1f, registers %.1f to %.1f um" \
    [$inst getName] [dict get $spare cell] [dict get $spare cluster] [dict get $spare x] [dict get $spare y] \
    [dict get $spare nearest_register_um] [dict get $spare farthest_register_um]]
}

# Move the loads of each rectified net to its new function
foreach move [dict get $edits moves] {
  set net [::spare_eco_net [dict get $move to]]
  foreach load [dict get $move loads] {
    lassign $load name pin
    set iterm [[::spare_eco_inst $name] findITerm $pin]
    if { [$iterm getNet] ne [::spare_eco_net [dict get $move net]] } {
      error "spare_eco: $name/$pin is not on [dict get $move net]"
    }
    ::spare_eco_connect $iterm $net
  }
  puts $report "moved [llength [dict get $move loads]] loads of [dict get $move net] to [dict get $move to]"
}
foreach edit [dict get $edits pins] {
  set iterm [[::spare_eco_inst [dict get $edit instance]] findITerm [dict get $edit pin]]
  ::spare_eco_connect $iterm [::spare_eco_net [dict get $edit to]]
  puts $report "moved [dict get $edit instance]/[dict get $edit pin] to [dict get $edit to]"
}

# Put a spare delay cell in front of each endpoint below the hold aim
set delay_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(ECO_DELAY_CELL) && [string match spare_c* [$inst getName]] } {
    lappend delay_cells $inst
  }
}
set mended {}
foreach file $::env(ECO_HOLD) {
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    lassign $line pin_name slack
    if { [lsearch -exact $mended $pin_name] >= 0 } {
      continue
    }
    lappend mended $pin_name
    set split [string last / $pin_name]
    set inst [::spare_eco_inst [string range $pin_name 0 [expr { $split - 1 }]]]
    set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
    lassign [::spare_eco_center $inst] x y
    set best NULL
    set best_distance 1e9
    foreach cell $delay_cells {
      if { [lsearch -exact $used [$cell getName]] >= 0 } {
        continue
      }
      lassign [::spare_eco_center $cell] cx cy
      set distance [expr { hypot($cx - $x, $cy - $y) }]
      if { $distance < $best_distance } {
        set best $cell
        set best_distance $distance
      }
    }
    if { $best eq "NULL" } {
      error "spare_eco: no free spare delay cell for $pin_name"
    }
    set data [$iterm getNet]
    set delayed [::spare_eco_net "spare_eco_hold_[llength $mended]"]
    ::spare_eco_connect [::spare_eco_release $best A] $data
    ::spare_eco_connect [::spare_eco_release $best X] $delayed
    ::spare_eco_connect $iterm $delayed
    lappend used [$best getName]
    puts $report [format "hold %s %s at %.1f um, slack %.4f ns before" $pin_name [$best getName] $best_distance $slack]
  }
  close $handle
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Reroute the nets that lost a pin. A net that only gains pins keeps its
# wires, and the router joins the new pins to them, so long nets keep their
# layers and their antenna ratios.
set rerouted 0
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" && [lsearch -exact $losing $name] >= 0 } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "spare_eco: $rerouted nets rerouted, [expr { [llength $touched] - $rerouted }] joined to new pins or new"
set handle [open $::env(ECO_TOUCHED) w]
puts $handle [join [lsort $touched] \n]
close $handle
puts $report "spares used: [llength $used]; nets touched: [llength $touched]"
close $report
puts "spare_eco: [llength $used] spares wired, [llength $mended] hold endpoints mended, [llength $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_eco_congestion.rpt

# Keep the new wires on Metal4 and below. A long run on Metal5 or TopMetal1
# that joins its driver only through a higher layer breaks the antenna rule
# at a spare's small gate, and no diode may be added. The router has one
# layer range for all nets, and the old guides of the held nets reach
# Metal5, so each touched net's guides on Metal5 and TopMetal1 move down to
# Metal3 and Metal4, which run the same ways.
proc ::spare_eco_lower { names } {
  set tech [[ord::get_db] getTech]
  set lowered 0
  foreach name $names {
    set net [$::block findNet $name]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if { ![dict exists $::env(ECO_LAYER_MAP) $layer] } {
        continue
      }
      set via_layer [$guide getViaLayer]
      if { $via_layer ne "NULL" && [dict exists $::env(ECO_LAYER_MAP) [$via_layer getName]] } {
        set via_layer [$tech findLayer [dict get $::env(ECO_LAYER_MAP) [$via_layer getName]]]
      }
      odb::dbGuide_create $net [$tech findLayer [dict get $::env(ECO_LAYER_MAP) $layer]] $via_layer \
        [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr lowered
    }
  }
  return $lowered
}
set lowered [::spare_eco_lower $touched]
puts "spare_eco: $lowered guides of the touched nets lowered"

# Jumpers go into the global routes, so a net that breaks the antenna rule
# after detailed routing is routed again from a new global route
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas_$rounds.log] && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  incr rounds
  set handle [open $::env(REPORTS_DIR)/spare_eco_antennas_[expr { $rounds - 1 }].log]
  set nets {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*Net:\s*(\S+)} $line - name] } {
      lappend nets $name
    }
  }
  close $handle
  puts "spare_eco: antenna round $rounds, reroute [join $nets {, }]"
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  repair_antennas -jumper_only -ratio_margin $::env(ECO_JUMPER_MARGIN) -allow_congestion
  ::spare_eco_lower $nets
  detailed_route {*}$route_args
}
# Sign-off's antenna check judges what is left
set left [check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas.log]
if { $left } {
  puts "spare_eco: WARNING, $left nets still break the antenna rule after $rounds rounds,\
    see $::env(REPORTS_DIR)/spare_eco_antennas.log"
}
if { ![design_is_routed] } {
  error "spare_eco: design has unrouted nets"
}

# Write the fill stage of the variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "spare_eco: routed, [llength $touched] nets given new wiring"
