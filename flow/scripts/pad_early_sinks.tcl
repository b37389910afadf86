# Early clock sinks after the tree

# The tree builder can hang a register on a branch net one level above the
# leaves. In run E6 one register (u_vpass.stage[21]) sat on such a net and
# took its clock 0.163 ns before the mean of the engine's sinks, which alone
# made the spread 0.279 ns against the budget's 0.25 ns; the next earliest
# sink was 0.08 ns after it. Each sink that arrives more than
# CLOCK_EARLY_SINK_LIMIT before the mean of all sinks gets a buffer stage of
# CLOCK_PAD_BUFFER beside it, one stage per net and round, while the stage
# keeps it before the latest sink. Arrivals are the placement estimate of
# the propagated tree without derates, as the budget counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_EARLY_SINK_LIMIT)
set pad_cell $::env(CLOCK_PAD_BUFFER)

# Register and macro clock pins
proc ::pad_sinks { } {
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach name $::env(MACRO_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend sinks {*}[get_pins [$inst getName]/$name]
      }
    }
  }
  return $sinks
}

proc ::pad_arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || abs($value) > 1e6 } {
    error "pad_early_sinks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc ::pad_window { } {
  set arrivals [lmap pin [::pad_sinks] { ::pad_arrival $pin }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::pad_window] count low mean high
puts [format "pad_early_sinks: %d sinks from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  $count $low $high $mean [expr { $high - $low }]]

set stage_estimate 0.15
set padded_pins {}
for { set round 0 } { $round < 3 } { incr round } {
  # Early sinks by net
  set early {}
  foreach pin [::pad_sinks] {
    set arrival [::pad_arrival $pin]
    if { $arrival < $mean - $limit && $arrival + $stage_estimate < $high } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend early [$net getName] $pin
    }
  }
  if { [dict size $early] == 0 } {
    break
  }
  dict for {net_name pins} $early {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr { double($sum_x) / [llength $pins] / $dbu }] \
      [expr { double($sum_y) / [llength $pins] / $dbu }]]
    set before [lmap pin $pins { ::pad_arrival $pin }]
    insert_buffer -buffer_cell $pad_cell -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name clock_early_pad -net_name clock_early_pad_net
    lappend padded_pins {*}[lmap pin $pins { get_full_name $pin }]
    puts [format "pad_early_sinks: round %d, %d sink(s) on %s from %.3f ns: %s" $round [llength $pins] \
      $net_name [tcl::mathfunc::min {*}$before] [join [lmap pin $pins { get_full_name $pin }] " "]]
  }
  estimate_parasitics -placement
  lassign [::pad_window] count low mean high
}
foreach net [$block getNets] {
  if { [string match clock_early_pad* [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts [format "pad_early_sinks: %d sink(s) padded; %d sinks from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  [llength $padded_pins] $count $low $high $mean [expr { $high - $low }]]
