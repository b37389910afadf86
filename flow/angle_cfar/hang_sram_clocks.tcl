# SRAM clock pins onto register leaves of clk

# Connect each SRAM clock pin that pre_cts.tcl took off to the nearest
# ungated leaf of the core clock's register tree that has a free load. The
# shared hang_macro_clocks.tcl would take any clock's leaf, and the reorder
# SRAMs sit beside the fclk registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# Follow a net back through buffers to one of the top's taps; a clock gate
# on the way makes it a gated leaf
proc ::ungated_leaf { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [regexp {^clock_top[0-3]$} [$net getName]] } {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL" } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the ungated leaves
set leaves {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { [dict exists $leaves [$net getName]] } {
    continue
  }
  if { ![::ungated_leaf $net] } {
    continue
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      lassign [[$other getInst] getLocation] x y
      dict set leaves [$net getName] [list $net $x $y]
    }
  }
}

foreach load $::macro_clock_loads {
  lassign $load inst_name pin_name old_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  dict for {name entry} $leaves {
    lassign $entry net x y
    if { [llength [$net getITerms]] > $fanout_limit } {
      continue
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "hang_sram_clocks: no clk leaf with a free load for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "hang_sram_clocks: %s/%s on %s, %.0f um from its driver" \
    $inst_name $pin_name [$best getName] [expr { double($best_distance) / $dbu }]]
}
