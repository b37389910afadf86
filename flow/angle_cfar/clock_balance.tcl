# Clock arrival balance of the top's sinks

# The top's registers and SRAMs must arrive with the engines' registers:
# the engine clock pin plus the engine's own insertion delay, which its
# Liberty view gives as the shortest and longest clock tree path. Delay is
# added as buffer stages, which track the engine's buffered tree across
# corners better than delay cells do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(CLOCK_DELAY_BUFFER)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Read the engine's mean register clock arrival after its clock pin, which
# its views step records at the slow corner without derates
set engine_lib [lsearch -inline $::env(SLOW_LIB_FILES) *cfar_engine*]
set engine_clock_file [file join [file dirname $engine_lib] cfar_engine_clock_slow.txt]
set stream [open $engine_clock_file]
set text [read $stream]
close $stream
if { ![regexp -line {^mean ([0-9.]+)$} $text -> engine_internal] } {
  error "clock_balance: no mean clock arrival in $engine_clock_file"
}
regexp -line {^earliest ([0-9.]+)$} $text -> engine_earliest
regexp -line {^latest ([0-9.]+)$} $text -> engine_latest
set paths [list $engine_earliest $engine_latest]

# The budget is the tree's own delay: the constraints, derates included,
# are read again after this step
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the trunk for the edits below; it is held again at the end
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

proc ::late_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Find the engines' clock pin arrival and the target for every top sink
set engine_arrivals {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cfar_engine" } {
    lappend engine_arrivals [::late_arrival [$inst getName]/clk]
  }
}
set engine_pin [expr { [tcl::mathop::+ {*}$engine_arrivals] / [llength $engine_arrivals] }]
set ::engine_internal $engine_internal
set ::target_offset $::env(CLOCK_BALANCE_OFFSET)
set target [expr { $engine_pin + $engine_internal + $::target_offset }]
puts [format "clock_balance: engine pins %s ns, spread %.3f ns, engine registers %.3f to %.3f ns, mean %.3f ns, target %.3f ns" \
  [join [lmap value $engine_arrivals { format %.3f $value }] " "] \
  [expr { [tcl::mathfunc::max {*}$engine_arrivals] - [tcl::mathfunc::min {*}$engine_arrivals] }] \
  {*}$paths $engine_internal $target]

# Leaf nets of the top's core domain with their sinks
proc ::clock_leaves { } {
  set block [ord::get_db_block]
  set leaves {}
  set seen {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] eq "cfar_engine" } {
      continue
    }
    dict set seen [get_full_name $pin] 1
    dict lappend leaves [[$iterm getNet] getName] [get_full_name $pin]
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm A_CLK]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $seen "[$inst getName]/A_CLK"] } {
      dict lappend leaves [[$iterm getNet] getName] "[$inst getName]/A_CLK"
    }
  }
  return $leaves
}

proc ::leaf_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [::late_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Follow a leaf net back through buffers and clock gates to its tap root
proc ::leaf_root { net_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [regexp {^clock_top[0-3]$} [$net getName]] } {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::net_driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[$iterm getInst] getLocation] x y
      return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
  error "clock_balance: [$net getName] has no driver"
}

set leaf_roots {}
dict for {net pins} [::clock_leaves] {
  dict set leaf_roots $net [::leaf_root $net]
}

# Put the engines' clock pins later while the top's latest leaf, before any
# delay of its own, arrives more than half the window after the target:
# delay can only be added to the top's early sinks, so the target has to be
# near where the latest are
proc ::engine_target { block paths } {
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "cfar_engine" } {
      lappend arrivals [::late_arrival [$inst getName]/clk]
    }
  }
  set pin [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list [expr { $pin + $::engine_internal + $::target_offset }] $arrivals]
}
proc ::top_latest { } {
  set latest -1.0
  dict for {net pins} [::clock_leaves] {
    set latest [expr { max($latest, [::leaf_arrival $pins]) }]
  }
  return $latest
}
set latest [::top_latest]
set lift 0
while { $latest > $target + $tolerance / 2.0 && $lift < 10 } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "cfar_engine" } {
      set net [[$inst findITerm clk] getNet]
      insert_buffer -buffer_cell $delay_cell -net [$net getName] -location [::net_driver_location $net] \
        -buffer_name clock_engine_delay
    }
  }
  estimate_parasitics -placement
  incr lift
  lassign [::engine_target $block $paths] target engine_arrivals
  set latest [::top_latest]
}
puts [format "clock_balance: %d delay stages before each engine pin, engine pins %s ns, target %.3f ns, latest top leaf %.3f ns" \
  $lift [join [lmap value $engine_arrivals { format %.3f $value }] " "] $target $latest]

# Delay each tap's root while a stage brings its latest leaf nearer the
# target, and measure what one stage adds. Sinks are padded the same way
# below, so the top's sinks end within half a stage of the target on both
# sides of it, the window being centred on the engines' mean.
set stage_estimate 0.2
set ::target $target
set ::tolerance $tolerance
set ::delay_cell $delay_cell
set stage_total 0.0
set stage_count 0
for { set index 0 } { $index < 4 } { incr index } {
  set root clock_top$index
  set first ""
  for { set stage 0 } { $stage < 40 } { incr stage } {
    set latest -1.0
    dict for {net pins} [::clock_leaves] {
      if { [dict exists $leaf_roots $net] && [dict get $leaf_roots $net] eq $root } {
        set latest [expr { max($latest, [::leaf_arrival $pins]) }]
      }
    }
    if { $first eq "" } {
      set first $latest
    }
    if { $latest < 0 || $latest + $stage_estimate / 2.0 >= $target } {
      break
    }
    insert_buffer -buffer_cell $delay_cell -net $root \
      -location [::net_driver_location [$block findNet $root]] -buffer_name clock_top${index}_delay
    estimate_parasitics -placement
  }
  puts [format "clock_balance: tap %d, %d delay stages, latest leaf %.3f ns" $index $stage $latest]
  if { $stage > 0 } {
    set stage_total [expr { $stage_total + $latest - $first }]
    incr stage_count $stage
  }
}
set ::stage_delay [expr { $stage_count ? $stage_total / $stage_count : 0.12 }]
puts [format "clock_balance: one %s stage adds %.3f ns" $delay_cell $::stage_delay]

# Loads of a clock net: nets below it through buffers and clock gates, and
# the sink pins on it
proc ::clock_loads { net } {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [string match clkload* [$inst getName]] } {
      # A load cell of the tree builder, inverter or buffer: no sink
      continue
    }
    set gated [$inst findITerm GCLK]
    set buffered [$inst findITerm X]
    if { $pin eq "CLK" && $gated ne "NULL" && [$gated getNet] ne "NULL" } {
      lappend children [$gated getNet]
    } elseif { $pin eq "A" && $buffered ne "NULL" && [$buffered getNet] ne "NULL" } {
      lappend children [$buffered getNet]
    } elseif { $pin eq "A" && $buffered ne "NULL" } {
      # A load buffer of the tree builder, with its output open: no sink
      continue
    } else {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  return [list $children $sinks]
}

# Earliest and latest sink below a clock net
proc ::clock_window { net } {
  if { [dict exists $::clock_windows [$net getName]] } {
    return [dict get $::clock_windows [$net getName]]
  }
  lassign [::clock_loads $net] children sinks
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    set arrival [::late_arrival $sink]
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  foreach child $children {
    lassign [::clock_window $child] child_low child_high
    set low [expr { min($low, $child_low) }]
    set high [expr { max($high, $child_high) }]
  }
  dict set ::clock_windows [$net getName] [list $low $high]
  return [list $low $high]
}

# A pin padded as often as the target allows and still early gains nothing
# from more stages: it is listed and left
set ::pad_counts {}
set ::pad_stuck {}
proc ::pad_allowed { pin } {
  set count [expr { [dict exists $::pad_counts $pin] ? [dict get $::pad_counts $pin] : 0 }]
  if { $count >= $::pad_limit } {
    dict set ::pad_stuck $pin [::late_arrival $pin]
    return 0
  }
  dict set ::pad_counts $pin [expr { $count + 1 }]
  return 1
}

# Delay the highest nets whose whole subtree is early by half a stage or
# more, so that one stage serves as many sinks as it can
proc ::pad_early { net } {
  lassign [::clock_window $net] low high
  if { $low + $::stage_delay / 2.0 >= $::target } {
    return 0
  }
  if { $high + $::stage_delay / 2.0 <= $::target } {
    # Put the stage in front of the net's driver, where it drives one pin
    # and adds the same delay to every sink below
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    set pin "[$inst getName]/[[$input getMTerm] getName]"
    if { ![::pad_allowed $pin] } {
      return 0
    }
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] \
      -location [::net_driver_location $net] -buffer_name clock_pad_delay -net_name clock_pad
    return 1
  }
  lassign [::clock_loads $net] children sinks
  set padded 0
  foreach child $children {
    incr padded [::pad_early $child]
  }
  set early {}
  foreach sink $sinks {
    if { [::late_arrival $sink] + $::stage_delay / 2.0 <= $::target && [::pad_allowed $sink] } {
      lappend early $sink
    }
  }
  if { [llength $early] } {
    # One name at a time: get_pins on a list escapes the brackets of
    # register names once more and finds none of them
    set placed {}
    foreach sink $early {
      foreach pin [get_pins $sink] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend placed [list $pin $x $y]
      }
    }
    # Each stage stands among its sinks, and sinks more than
    # CLOCK_PAD_CLUSTER apart get stages of their own: in a preview of run
    # R6, one stage at the driver of a branch net, in front of two registers
    # 300 um apart, drove their wire alone and added 0.21 ns where a stage
    # beside its sinks adds 0.14
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr { $::env(CLOCK_PAD_CLUSTER) * $dbu }]
    set clusters {}
    foreach entry [lsort -integer -index 1 $placed] {
      lassign $entry pin x y
      set found -1
      for { set index 0 } { $index < [llength $clusters] } { incr index } {
        lassign [lindex $clusters $index] seed_x seed_y members
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
          set found $index
          break
        }
      }
      if { $found < 0 } {
        lappend clusters [list $x $y [list $entry]]
      } else {
        lassign [lindex $clusters $found] seed_x seed_y members
        lset clusters $found [list $seed_x $seed_y [linsert $members end $entry]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr { $sum_x + [lindex $member 1] }]
        set sum_y [expr { $sum_y + [lindex $member 2] }]
      }
      set location [list [expr { $sum_x / [llength $members] / $dbu }] [expr { $sum_y / [llength $members] / $dbu }]]
      insert_buffer -buffer_cell $::delay_cell -load_pins [lmap member $members { lindex $member 0 }] \
        -location $location -buffer_name clock_pad_delay -net_name clock_pad
      incr padded
    }
  }
  return $padded
}

set ::pad_limit [expr { int(ceil(($target - [tcl::mathfunc::min {*}[lmap {net pins} [::clock_leaves] { ::leaf_arrival $pins }]]) / $::stage_delay)) + 3 }]
proc ::pad_instances { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_pad_delay* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Take a stage out again: its loads go back onto its input net
proc ::unpad { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
    # The pin is not padded again
    dict set ::pad_counts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $::pad_limit
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

for { set round 0 } { $round < 20 } { incr round } {
  set ::clock_windows {}
  set padded 0
  set before [::pad_instances]
  for { set index 0 } { $index < 4 } { incr index } {
    incr padded [::pad_early [$block findNet clock_top$index]]
  }
  estimate_parasitics -placement
  puts "clock_balance: round $round, $padded delay stages below the taps"
  if { $padded == 0 } {
    break
  }
  # A stage whose sinks now end later than half the tolerance after the
  # target is taken out: in a preview of run R6, a stage in front of two
  # registers on a branch net put them 0.12 ns after the target, further
  # than they had been before it
  set ::clock_windows {}
  set undone 0
  foreach name [::pad_instances] {
    if { [lsearch -exact $before $name] >= 0 } {
      continue
    }
    set output [[[$block findInst $name] findITerm X] getNet]
    lassign [::clock_window $output] low high
    if { $high > $target + $tolerance / 2.0 } {
      puts [format "clock_balance: %s puts its sinks at %.3f to %.3f ns, taken out" $name $low $high]
      ::unpad $name
      incr undone
    }
  }
  if { $undone } {
    estimate_parasitics -placement
  }
  # A stage below the taps drives few pins and adds less than one at a tap
  # root (in run R5 the sinks ended 0.102 ns before the target at the
  # placement estimate and 0.155 ns before it once routed). Measure what the
  # stages add, input to output, and judge the next round with it.
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match clock_pad_delay* [$inst getName]] } {
      set total [expr { $total + [::late_arrival [$inst getName]/X] - [::late_arrival [$inst getName]/A] }]
      incr count
    }
  }
  if { $count } {
    set ::stage_delay [expr { $total / $count }]
    puts [format "clock_balance: %d stages below the taps add %.3f ns each on average" $count $::stage_delay]
  }
}

# Take out, over all rounds, each stage whose sinks end later than half the
# tolerance after the target. A stage added upstream in a later round
# delays the sinks of earlier ones: in a preview of run R9 one sink ended
# 0.149 ns after the target, which no round's own check had seen.
for { set sweep 0 } { $sweep < 10 } { incr sweep } {
  set ::clock_windows {}
  set late {}
  foreach name [::pad_instances] {
    set output [[[$block findInst $name] findITerm X] getNet]
    lassign [::clock_window $output] low high
    if { $high > $target + $tolerance / 2.0 } {
      lappend late [list $high [expr { $high - $low }] $name $low]
    }
  }
  if { [llength $late] == 0 } {
    break
  }
  # One at a time, since taking one out moves the others: of the stages
  # with the latest sinks the narrowest, which lies below the rest, and
  # only one whose earliest sink then stays inside the window
  set late [lsort -real -decreasing -index 0 [lsort -real -increasing -index 1 $late]]
  set chosen ""
  foreach entry $late {
    lassign $entry high width name low
    if { $low - $::stage_delay >= $target - $tolerance } {
      set chosen $name
      break
    }
    puts [format "clock_balance: %s puts its sinks at %.3f to %.3f ns, kept for its earliest" $name $low $high]
  }
  if { $chosen eq "" } {
    break
  }
  puts [format "clock_balance: %s puts its sinks at %.3f to %.3f ns after every round, taken out" $chosen $low $high]
  ::unpad $chosen
  estimate_parasitics -placement
}

dict for {pin arrival} $::pad_stuck {
  puts [format "clock_balance: %s still early at %.3f ns after %d stages" $pin $arrival $::pad_limit]
}

# Report the spread of the top's sinks against the target
set low 1e9
set high -1e9
set count 0
dict for {net pins} [::clock_leaves] {
  foreach pin $pins {
    set arrival [::late_arrival $pin]
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
    incr count
  }
}
puts [format "clock_balance: %d top sinks from %.3f to %.3f ns, target %.3f +- %.2f ns" \
  $count $low $high $target $tolerance]

# Connect the supplies first, since global_connect passes over dont_touch cells
global_connect

# Hold the trunk and the delay stages
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
