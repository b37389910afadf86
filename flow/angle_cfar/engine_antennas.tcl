# Antenna cells at the engines' edges

# The engine's LEF gives each input's gate area and each output's driver
# diffusion, but not the metal that each pin's net has inside the engine, so
# the top's check sees only the top's share of a net that crosses the edge.
# Put an antenna cell beside each engine input and beside each gate that an
# engine drives.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster sg13g2_antennanp]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set clearance [expr { round(($halo_x + 2.0) * $dbu) }]

proc ::add_antenna { master name net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cfar_engine" } {
    continue
  }
  set edge_x [expr { [[$inst getBBox] xMin] - $clearance }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_y [expr { ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 }]

    # Protect the engine's input
    if { [$iterm isInputSignal] } {
      ::add_antenna $diode "engine_antenna_$inputs" $net $edge_x $pin_y
      incr inputs
      continue
    }

    # Protect every gate that the engine's output drives
    foreach load [$net getITerms] {
      if { $load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] } {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      ::add_antenna $diode "engine_load_antenna_$gates" $net $x $y
      incr gates
    }
  }
}
puts "engine_antennas: $inputs antenna cells at engine inputs, $gates at gates driven by engines"

global_connect
detailed_placement
check_placement -verbose
