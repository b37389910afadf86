# Clock gates split by area

# A gate of the top clocks registers that the placer spreads along the
# spine, up to 2.6 mm apart. The tree below such a gate is a long string of
# buffers, and its sinks arrive up to 0.8 ns after the rest of the top
# (run R2). Split the sinks of every gate into groups of at most
# CLOCK_GATE_GROUP_SINKS, each at most CLOCK_GATE_GROUP_SPAN um wide and
# tall, by halving along the longer side, and give every further group a
# copy of the gate with the same enable, test enable and clock, placed at
# the group's centre. Run before the clock pins are moved to the taps, so
# that each copy joins the tap nearest to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLOCK_GATE_CELL) gate_master_name gate_pins
lassign [split $gate_pins :] gate_enable_pin gate_clock_pin gate_output_pin
set max_sinks $::env(CLOCK_GATE_GROUP_SINKS)
set max_span [expr { round($::env(CLOCK_GATE_GROUP_SPAN) * $dbu) }]

# Split a list of {iterm x y} by halving along the longer side at the
# median, until every part is small enough in count and size
proc ::gate_sink_groups { sinks max_sinks max_span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $max_sinks && $width <= $max_span && $height <= $max_span } {
    return [list $sinks]
  }
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set cut [expr { [llength $sorted] / 2 }]
  return [concat [::gate_sink_groups [lrange $sorted 0 [expr { $cut - 1 }]] $max_sinks $max_span] \
            [::gate_sink_groups [lrange $sorted $cut end] $max_sinks $max_span]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $gate_master_name } {
    lappend gates $inst
  }
}

set added 0
set split 0
foreach gate $gates {
  set net [[$gate findITerm $gate_output_pin] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [::trunk_center [[$iterm getInst] getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set groups [::gate_sink_groups $sinks $max_sinks $max_span]
  if { [llength $groups] == 1 } {
    continue
  }

  # Keep the first group on the gate, moved to its centre, and give each
  # other group a copy at its own centre
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set centre_x [expr { $sum_x / [llength $group] }]
    set centre_y [expr { $sum_y / [llength $group] }]
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if { [$iterm isInputSignal] && $pin_net ne "NULL" } {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm $gate_output_pin] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr added
    }
    set width [[$copy getMaster] getWidth]
    $copy setLocation [expr { $centre_x - $width / 2 }] $centre_y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split
  puts "split_clock_gates: [$gate getName] clocked [llength $sinks] pins, now [llength $groups] gates"
}
puts "split_clock_gates: $split gates split, $added copies added"
