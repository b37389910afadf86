# Buffers at SRAM inputs

# Give every switching SRAM input its own buffer just outside the keep-out,
# so that the long routed wire ends at a buffer and the pin sees a short one.
# The SRAMs allow 0.595 ns of input slew at the slow corner, and one data
# pin of u_rob1 reached 0.646 ns once routed over the SRAM channel. Engine
# pins and the SRAM clocks are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_2]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set clearance 2.0

# Tell whether a net carries a switching signal
proc ::sram_net_switches { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [expr { ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] }]
    }
  }
  return 0
}

set count 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) } {
      continue
    }
    if { ![::sram_net_switches $net] } {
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
      south { set y [expr { [$box yMin] / double($dbu) - $halo_y - $clearance }] }
      north { set y [expr { [$box yMax] / double($dbu) + $halo_y + $clearance }] }
      west { set x [expr { [$box xMin] / double($dbu) - $halo_x - $clearance }] }
      east { set x [expr { [$box xMax] / double($dbu) + $halo_x + $clearance }] }
    }

    # Insert the buffer between the net and the pin
    set buffer [odb::dbInst_create $block $master sram_input_buffer_$count]
    set short_net [odb::dbNet_create $block sram_input_$count]
    $iterm disconnect
    $iterm connect $short_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short_net
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "buffer_sram_inputs: $count SRAM inputs buffered"
