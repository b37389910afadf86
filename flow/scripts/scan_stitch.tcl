# Scan stitch by location

# SCAN_CHAINS lists CLOCK:FIRST-LAST, the chain numbers of each clock domain.
# A domain's flops are cut into bands by height, one band a chain, and each
# band is walked in lanes east and back west, so that every chain starts and
# ends near the west edge, where its ports are.
set block [ord::get_db_block]
set db [ord::get_db]
lassign [expr { [env_var_or_empty SCAN_FLOP_PINS] eq "" ? {SCD SCE} : $::env(SCAN_FLOP_PINS) }] \
  scan_data_pin scan_enable_pin
set lane_height [expr { [env_var_or_empty SCAN_LANE_UM] eq "" ? 20.0 : $::env(SCAN_LANE_UM) }]
set buffer_master [$db findMaster [expr { [env_var_or_empty SCAN_BUFFER] eq "" ? "sg13g2_buf_2" : $::env(SCAN_BUFFER) }]]
set avoid_last [env_var_or_empty SCAN_AVOID_LAST]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to a port
proc ::scan_clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [::scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs $pin
      }
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
      set iterm $clock_pin
    } elseif { [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan_new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    error "scan_stitch: can't create net $name"
  }
  return $net
}

# Put a buffer between a net and a new one, placed at a point
proc ::scan_buffer { block master name from to x y } {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $to
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove cells left driving nothing
proc ::scan_prune { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [::scan_driver $net]
    if { [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]] } {
      if { $driver ne "NULL" } {
        ::scan_prune [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Collect the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set data [$inst findITerm $scan_data_pin]
  if { $data eq "NULL" } {
    continue
  }
  set root [::scan_clock_root [$inst findITerm CLK]]
  if { $root eq "" } {
    error "scan_stitch: [$inst getName] has a clock from no port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $root"
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $::env(SCAN_CHAINS) {
  if { ![regexp {^([^:]+):(\d+)-(\d+)$} $entry -> root first last] } {
    error "scan_stitch: SCAN_CHAINS entry $entry is not CLOCK:FIRST-LAST"
  }
  if { ![dict exists $domains $root] } {
    error "scan_stitch: no scan flop on $root"
  }
  set flops [lsort -integer -index 2 [dict get $domains $root]]
  dict unset domains $root
  set chains [expr { $last - $first + 1 }]
  set total [llength $flops]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set index [expr { $first + $chain }]
    set band [lrange $flops [expr { $chain * $total / $chains }] \
                [expr { ($chain + 1) * $total / $chains - 1 }]]

    # Walk the band in an even number of lanes
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set lanes [expr { 2 * max(1, round(($high - $low) / double($dbu) / $lane_height / 2.0)) }]
    set lane_span [expr { max(1.0, ($high - $low + 1.0) / $lanes) }]
    set walk {}
    for { set lane 0 } { $lane < $lanes } { incr lane } {
      set members {}
      foreach flop $band {
        set at [expr { min($lanes - 1, int(([lindex $flop 2] - $low) / $lane_span)) }]
        if { $at == $lane } {
          lappend members $flop
        }
      }
      if { $lane % 2 } {
        lappend walk {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend walk {*}[lsort -integer -index 1 $members]
      }
    }

    # Keep a synchroniser's first stage from ending the chain
    if { $avoid_last ne "" } {
      for { set spot [expr { [llength $walk] - 1 }] } { $spot >= 0 } { incr spot -1 } {
        set name [[lindex $walk $spot 0] getName]
        set bad 0
        foreach pattern $avoid_last {
          if { [string match $pattern $name] } {
            set bad 1
          }
        }
        if { !$bad } {
          break
        }
      }
      if { $spot < 0 } {
        error "scan_stitch: chain $index holds only flops that may not end it"
      }
      set walk [concat [lreplace $walk $spot $spot] [list [lindex $walk $spot]]]
    }

    # Link the scan input port to the first flop
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    if { $in_port eq "NULL" || $out_port eq "NULL" } {
      error "scan_stitch: no port $::env(SCAN_IN_PORT)\[$index\] or $::env(SCAN_OUT_PORT)\[$index\]"
    }
    set in_net [$in_port getNet]
    if { $in_net eq "NULL" } {
      set in_net [::scan_new_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
      $in_port connect $in_net
    }
    lassign [lindex $walk 0] head head_x head_y
    set chain_net [::scan_new_net $block "scan_chain_${index}_in"]
    ::scan_buffer $block $buffer_master "scan_in_buffer_$index" $in_net $chain_net $head_x $head_y
    set previous $chain_net

    # Link each flop's output to the next one's scan input
    set names {}
    foreach flop $walk {
      set inst [lindex $flop 0]
      [$inst findITerm $scan_data_pin] connect $previous
      set q [$inst findITerm Q]
      if { [$q getNet] eq "NULL" } {
        $q connect [::scan_new_net $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
      lappend names [$inst getName]
    }

    # Drive the scan output port from the last flop through a buffer
    set out_net [$out_port getNet]
    if { $out_net eq "NULL" } {
      set out_net [::scan_new_net $block "$::env(SCAN_OUT_PORT)\[$index\]"]
      $out_port connect $out_net
    }
    set old_driver [::scan_driver $out_net]
    if { $old_driver ne "NULL" } {
      set old_inst [$old_driver getInst]
      $old_driver disconnect
      ::scan_prune $old_inst
    }
    lassign [lindex $walk end] tail tail_x tail_y
    ::scan_buffer $block $buffer_master "scan_out_buffer_$index" $previous $out_net $tail_x $tail_y

    puts "scan_stitch: chain $index on $root, [llength $walk] flops in $lanes lanes"
    puts $report "chain $index $root [llength $walk] [join $names { }]"
  }
}
close $report
if { [dict size $domains] } {
  error "scan_stitch: scan flops on [dict keys $domains] belong to no chain in SCAN_CHAINS"
}
