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

# Take a pin off its net, the holds lifted as for a move
proc ::spare_eco_disconnect { iterm } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { [$old isDoNotTouch] } {
    $old setDoNotTouch 0
    lappend ::held_nets $old
  }
  ::spare_eco_touch $old
  lappend ::losing [$old getName]
  $iterm disconnect
  $inst setDoNotTouch $held
}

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

set edits [json::json2dict [read [open $::env(ECO_EDITS)]]]

# Take each changed output's old driver (a tie cell) off the port's net,
# which a spare then drives. The old driver stays in place, and later ties
# an idle spare's input (below).
set released {}
foreach edit [dict get $edits ports] {
  lassign [dict get $edit release] name pin
  set iterm [[::spare_eco_inst $name] findITerm $pin]
  set net [::spare_eco_net [dict get $edit port]]
  if { $iterm eq "NULL" || [$iterm getNet] ne $net } {
    error "spare_eco: $name/$pin does not drive [dict get $edit port]"
  }
  ::spare_eco_disconnect $iterm
  lappend released $iterm
  puts $report "released $name/$pin from [dict get $edit port]"
}

# Wire the spares of the functional change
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

# A released tie cell would be left with no connection, which counts as a
# removed cell. It ties the A input of the nearest spare that the change
# left idle instead, in place of that input's tie net: the spare's output
# stays open, so nothing reads the value. Buffers stay free for the antenna
# rounds.
set idle_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1}
foreach iterm $released {
  set tie [$iterm getInst]
  lassign [::spare_eco_center $tie] x y
  set best NULL
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if { ![string match spare_c* [$inst getName]] || [[$inst getMaster] getName] ni $idle_kinds
         || [lsearch -exact $used [$inst getName]] >= 0 } {
      continue
    }
    lassign [::spare_eco_center $inst] sx sy
    set distance [expr { hypot($sx - $x, $sy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "spare_eco: no idle spare for the released tie [$tie getName]"
  }
  set tied [::spare_eco_net "spare_eco_tie_[llength $released]"]
  ::spare_eco_connect $iterm $tied
  ::spare_eco_connect [::spare_eco_release $best A] $tied
  lappend used [$best getName]
  puts $report [format "tie %s/%s now ties %s/A, %.1f um away" [$tie getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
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
puts $report "spares used for the change: [llength $used]; nets touched: [llength $touched]"
puts "spare_eco: [llength $used] spares wired, [llength $mended] hold endpoints mended, [llength $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_eco_congestion.rpt

# A gate that breaks the antenna rule after detailed routing moves to a net
# of its own, driven by a spare buffer beside its old net's driver: a net
# with one driver and one load joins the driver at the layer of its long
# run, so the gate's charge drains through the buffer's diffusion. The
# router's jumper repair inserted no jumper here, and no diode may be added.
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(ECO_ANTENNA_BUFFER) && [string match spare_c* [$inst getName]] } {
    lappend buffers $inst
  }
}
set rounds 0
set repeaters 0
while { [check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas_$rounds.log] && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  incr rounds

  # Read the gates in violation from the report
  set victims {}
  set handle [open $::env(REPORTS_DIR)/spare_eco_antennas_[expr { $rounds - 1 }].log]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*Net:\s*(\S+)} $line - net_name] } {
      continue
    }
    if { [regexp {^\s*Pin:\s*(\S+)} $line - pin_name] } {
      continue
    }
    if { [string match *VIOLATED* $line] && [lsearch -exact $victims [list $net_name $pin_name]] < 0 } {
      lappend victims [list $net_name $pin_name]
    }
  }
  close $handle

  # Give each gate its buffer, within an incremental global route
  global_route -start_incremental
  set rerouted {}
  foreach victim $victims {
    lassign $victim net_name pin_name
    set net [$block findNet $net_name]
    set split [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr { $split - 1 }]]] findITerm \
      [string range $pin_name [expr { $split + 1 }] end]]
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" } {
      puts $report "antenna $pin_name on $net_name: no cell drives the net, left as it is"
      continue
    }
    lassign [::spare_eco_center $driver] x y
    set best NULL
    set best_distance 1e9
    foreach buffer $buffers {
      if { [lsearch -exact $used [$buffer getName]] >= 0 } {
        continue
      }
      lassign [::spare_eco_center $buffer] bx by
      set distance [expr { hypot($bx - $x, $by - $y) }]
      if { $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    if { $best eq "NULL" } {
      error "spare_eco: no free spare buffer for $pin_name"
    }
    incr repeaters
    set branch [::spare_eco_net "spare_eco_antenna_$repeaters"]
    set tie [[$best findITerm A] getNet]
    ::spare_eco_connect [::spare_eco_release $best A] $net
    ::spare_eco_connect [::spare_eco_release $best X] $branch
    ::spare_eco_connect $iterm $branch
    lappend used [$best getName]
    lappend rerouted [$net getName] [$branch getName] [$tie getName]
    puts $report [format "antenna %s on %s: %s, %.1f um from the driver %s" $pin_name $net_name [$best getName] \
      $best_distance [$driver getName]]
  }
  puts "spare_eco: antenna round $rounds, [llength $victims] gates in violation, [llength $rerouted] nets to route again"
  foreach name [lsort -unique $rerouted] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if { ![llength $rerouted] } {
    break
  }
  detailed_route {*}$route_args
}
# Sign-off's antenna check judges what is left
set left [check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas.log]
if { $left } {
  puts "spare_eco: WARNING, $left nets still break the antenna rule after $rounds rounds,\
    see $::env(REPORTS_DIR)/spare_eco_antennas.log"
  puts $report "antenna: $left nets still in violation after $rounds rounds"
}
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  error "spare_eco: [llength $unrouted] nets have no wire: [join [lrange $unrouted 0 9] {, }]"
}

puts $report "spares used in all: [llength $used], of them $repeaters antenna buffers"
close $report

# Write the fill stage of the variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "spare_eco: routed, [llength $touched] nets given new wiring"
