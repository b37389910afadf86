# Macro legality

# Stop on a macro that is unplaced, off the manufacturing grid, outside the
# core, in a forbidden orientation, or within another macro's keep-out.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y
set halo_x [expr { round($halo_x * 1000) }]
set halo_y [expr { round($halo_y * 1000) }]
set allowed [env_var_or_empty MACRO_ORIENTATIONS]
if { $allowed eq "" } {
  set allowed {R0 MX MY R180}
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { [$inst getOrient] ni $allowed } {
    lappend problems "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set near [$other getBBox]
    if { [$box xMin] < [$near xMax] + $halo_x && [$near xMin] < [$box xMax] + $halo_x
         && [$box yMin] < [$near yMax] + $halo_y && [$near yMin] < [$box yMax] + $halo_y } {
      lappend problems "$name is within the keep-out of [$other getName]"
    }
  }
}
if { [llength $problems] } {
  error "check_macros: [join $problems {; }]"
}
puts "check_macros: [llength $macros] macros fixed, inside the core and apart"
