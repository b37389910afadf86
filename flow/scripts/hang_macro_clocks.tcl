# Macro clock pins onto register leaves

# Connect each macro clock pin that pre_cts.tcl took off to the nearest leaf
# net of the register tree that has a free load and is not behind a clock
# gate. The pin then has the registers' arrival, give or take its wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit [expr { [env_var_exists_and_non_empty CTS_CLUSTER_SIZE] ? $::env(CTS_CLUSTER_SIZE) : 8 }]
if { ![info exists ::macro_clock_loads] } {
  error "hang_macro_clocks: no macro clock pins recorded; run pre_cts.tcl before the tree"
}

# Follow a net's drivers back through buffers and inverters to a port
proc ::clock_leaf_is_free { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Collect the leaf nets of the registers, with their driver's place
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { [dict exists $leaves [$net getName]] } {
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver eq "NULL" || ![::clock_leaf_is_free $net] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $net $x $y]
}
if { [dict size $leaves] == 0 } {
  error "hang_macro_clocks: the register tree has no ungated leaf"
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
    error "hang_macro_clocks: no leaf with a free load for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "hang_macro_clocks: %s/%s (was on %s) on %s, %.0f um from its driver" \
    $inst_name $pin_name $old_net [$best getName] [expr { double($best_distance) / $dbu }]]
}
