# Supply connection check

# Stop on a supply net that has an unconnected shape or macro pin. Before
# placement only the fixed instances are judged.
set floorplanning [expr { [env_var_or_empty CHECK_GRID_PLACED] eq "" ? "-floorplanning" : "" }]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      if { [llength [[$iterm getMTerm] getMPins]] == 0 } {
        error "check_grid: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
    }
  }
  puts "check_grid: [$net getName]"
  if { [catch { check_power_grid -net [$net getName] {*}$floorplanning \
                  -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt } message] } {
    error "check_grid: [$net getName] is not connected: $message"
  }
}

# Stop on a macro supply pin that no via of the grid lands on. PSM counts
# the shapes only, so an SRAM whose Metal4 pins miss the straps passes there.
set landings {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via eq "NULL" } {
        set via [$box getBlockVia]
      }
      dict lappend landings [$net getName],[[$via getBottomLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      error "check_grid: [$inst getName]/[$mterm getName] is on no supply net"
    }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    set count 0
    set key [[$iterm getNet] getName],$layer
    if { [dict exists $landings $key] } {
      foreach box [dict get $landings $key] {
        lassign $box x0 y0 x1 y1
        if { $x0 < [$pin xMax] && [$pin xMin] < $x1 && $y0 < [$pin yMax] && [$pin yMin] < $y1 } {
          incr count
        }
      }
    }
    if { $count == 0 } {
      error "check_grid: no grid via lands on [$inst getName]/[$mterm getName] ($layer)"
    }
    puts "check_grid: [$inst getName]/[$mterm getName] takes $count vias on $layer"
  }
}
