# Buffers at macro pins

# Give every switching macro pin its own buffer, placed just outside the
# macro's keep-out. The long wire to or from the logic then ends at a buffer,
# and the pin sees a short wire: the SRAMs allow 0.6 ns of input slew and
# 64 fF on an output at the slow corner, which a wire of 200 um breaks once
# routed. Clock pins are left to the tree, and tied or unused pins stay as
# they are. MACRO_OUTPUT_BUFFER may be left unset to buffer inputs only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pins [env_var_or_empty MACRO_CLOCK_PINS]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set clearance 2.0
lassign {A X} buffer_input buffer_output

set masters {}
foreach {direction variable} {input MACRO_INPUT_BUFFER output MACRO_OUTPUT_BUFFER} {
  if { [env_var_exists_and_non_empty $variable] } {
    set master [[ord::get_db] findMaster $::env($variable)]
    if { $master eq "NULL" } {
      error "buffer_macro_pins: no cell $::env($variable)"
    }
    dict set masters $direction $master
  }
}

# Tell whether a net has a driver with inputs and at least one other load
proc ::macro_net_switches { net pin } {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { $iterm ne $pin } {
      incr loads
    }
  }
  if { $driver eq "NULL" } {
    return [expr { [llength [$net getBTerms]] > 0 }]
  }
  if { $driver ne $pin } {
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        return 1
      }
    }
    return 0
  }
  return [expr { $loads + [llength [$net getBTerms]] > 0 }]
}

set counts {input 0 output 0}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set direction [expr { [$iterm isInputSignal] ? "input" : ([$iterm isOutputSignal] ? "output" : "") }]
    if { ![dict exists $masters $direction] || $net eq "NULL" || [$mterm getName] in $clock_pins } {
      continue
    }
    if { ![::macro_net_switches $net $iterm] } {
      continue
    }

    # Find the side of the macro that the pin is on, and step out past the halo
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
    set gaps [dict create \
      south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }] \
      west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
      south { set y [expr { [$box yMin] / double($dbu) - $halo_y - $clearance }] }
      north { set y [expr { [$box yMax] / double($dbu) + $halo_y + $clearance }] }
      west { set x [expr { [$box xMin] / double($dbu) - $halo_x - $clearance }] }
      east { set x [expr { [$box xMax] / double($dbu) + $halo_x + $clearance }] }
    }

    # Insert the buffer between the pin and its net
    set index [dict get $counts $direction]
    set buffer [odb::dbInst_create $block [dict get $masters $direction] macro_${direction}_buffer_$index]
    set short_net [odb::dbNet_create $block macro_${direction}_$index]
    $iterm disconnect
    $iterm connect $short_net
    if { $direction eq "input" } {
      [$buffer findITerm $buffer_input] connect $net
      [$buffer findITerm $buffer_output] connect $short_net
    } else {
      [$buffer findITerm $buffer_input] connect $short_net
      [$buffer findITerm $buffer_output] connect $net
    }
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    dict incr counts $direction
  }
}
dict for {direction count} $counts {
  puts "buffer_macro_pins: $count macro ${direction}s buffered"
}
