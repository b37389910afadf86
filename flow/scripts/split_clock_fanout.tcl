# Clock buffers over the fanout limit

# The tree builder can leave a gated net's root buffer driving 16 or 32
# buffers, against the Liberty fanout limit of 8 that holds on clocks too.
# Clone each such buffer beside its own input, so that every copy drives at
# most the limit and the sinks keep their depth in the tree.
set block [ord::get_db_block]
set fanout_limit [expr { [env_var_exists_and_non_empty CTS_CLUSTER_SIZE] ? $::env(CTS_CLUSTER_SIZE) : 8 }]

proc ::clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set cloned 0
foreach net [sta::find_all_clk_nets] {
  set driver [::clock_net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }

  # Only a plain buffer can be cloned
  set buffer [$driver getInst]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength [$net getBTerms]] } {
    puts "split_clock_fanout: [$net getName] drives [llength $loads] pins from [$buffer getName], which is no buffer"
    continue
  }
  set input_net [[lindex $inputs 0] getNet]
  set input_pin [[[lindex $inputs 0] getMTerm] getName]
  set output_pin [[$driver getMTerm] getName]

  # Cut the loads into groups of nearby pins, west to east
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]

  # Give every group after the first a copy of the buffer at its centre
  for { set group 1 } { $group < $groups } { incr group } {
    set members [lrange $placed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name "[$buffer getName]_split$group"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm $input_pin] connect $input_net
    [$copy findITerm $output_pin] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $copy setPlacementStatus PLACED
    incr cloned
  }
  puts "split_clock_fanout: [$buffer getName] drove [llength $loads] pins, now $groups copies of at most $size"
}
puts "split_clock_fanout: $cloned clock buffers added"
