# Clock gate cloning

# A gate that clocks hundreds of registers needs three buffer levels below
# it, and the tree builder pads every other branch to match. Split the
# registers of each such gate into groups of nearby ones, at most
# CLOCK_GATE_MAX_SINKS each, and give every further group a copy of the gate
# with the same enable, test enable and clock.
set block [ord::get_db_block]
lassign $::env(CLOCK_GATE_CELL) gate_master_name gate_pins
lassign [split $gate_pins :] gate_enable_pin gate_clock_pin gate_output_pin
set max_sinks $::env(CLOCK_GATE_MAX_SINKS)

# Split a list of {iterm x y} into parts of at most max_sinks, by halving
# along the longer side
proc ::clock_gate_groups { sinks max_sinks } {
  if { [llength $sinks] <= $max_sinks } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set parts [expr { ([llength $sinks] + $max_sinks - 1) / $max_sinks }]
  set cut [expr { ($parts / 2) * [llength $sinks] / $parts }]
  return [concat [::clock_gate_groups [lrange $sorted 0 [expr { $cut - 1 }]] $max_sinks] \
            [::clock_gate_groups [lrange $sorted $cut end] $max_sinks]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $gate_master_name } {
    lappend gates $inst
  }
}

set added 0
foreach gate $gates {
  set output [$gate findITerm $gate_output_pin]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] <= $max_sinks } {
    continue
  }

  # Keep the first group on the gate, and move each other to a copy at its centre
  set groups [::clock_gate_groups $sinks $max_sinks]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if { [$iterm isInputSignal] && $pin_net ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone$index"]
    [$copy findITerm $gate_output_pin] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $copy setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr added
  }
  puts "clone_clock_gates: [$gate getName] clocked [llength $sinks] pins, now [llength $groups] gates"
}
puts "clone_clock_gates: $added gates added"
