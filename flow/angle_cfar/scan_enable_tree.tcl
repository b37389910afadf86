# Scan enable buffer tree

# scan_en has no setup check in the flow, so repair_design leaves it as
# strings of sg13g2_buf_1, up to 90 deep. Take those buffers out and drive
# the enable pins from a tree of bounded depth instead: the pins are split
# by location into groups of at most the fanout limit, and each group gets
# a buffer on the member nearest its centre, level by level up to the port.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set leaf_master [$db findMaster sg13g2_buf_4]
set trunk_master [$db findMaster sg13g2_buf_8]
set root_net [[$block findBTerm scan_en] getNet]

# Collect the old buffers and the pins behind them
proc ::scan_enable_walk { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      lappend ::scan_enable_buffers $inst
      ::scan_enable_walk [[$inst findITerm X] getNet]
    } else {
      lappend ::scan_enable_loads $iterm
    }
  }
}
set ::scan_enable_buffers {}
set ::scan_enable_loads {}
::scan_enable_walk $root_net
puts "scan_enable_tree: [llength $::scan_enable_buffers] old buffers, [llength $::scan_enable_loads] enable pins"

# Remove the old buffers and their nets
foreach iterm $::scan_enable_loads {
  $iterm disconnect
}
foreach inst $::scan_enable_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if { $net ne "NULL" } {
    odb::dbNet_destroy $net
  }
}

# Split points {x y payload} into groups of at most the fanout limit, by
# halving along the longer side
proc ::scan_enable_split { points limit } {
  if { [llength $points] <= $limit } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [::scan_enable_split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [::scan_enable_split [lrange $sorted $half end] $limit]]
}

# Start from the enable pins
set points {}
foreach iterm $::scan_enable_loads {
  set box [$iterm getBBox]
  lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}

# Build levels until the port drives no more than the fanout limit
set level 0
set count 0
while { [llength $points] > $fanout_limit } {
  set master [expr { $level == 0 ? $leaf_master : $trunk_master }]
  set next {}
  foreach group [::scan_enable_split $points $fanout_limit] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr { $sum_x / [llength $group] }]
    set centre_y [expr { $sum_y / [llength $group] }]
    set best {}
    foreach point $group {
      set distance [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance [lindex $point 0] [lindex $point 1]]
      }
    }
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$count]
    set net [odb::dbNet_create $block scan_enable_$count]
    [$buffer findITerm X] connect $net
    foreach point $group {
      set payload [lindex $point 2]
      if { [string match *dbInst* $payload] } {
        [$payload findITerm A] connect $net
      } else {
        $payload connect $net
      }
    }
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    lappend next [list [lindex $best 1] [lindex $best 2] $buffer]
    incr count
  }
  puts "scan_enable_tree: level $level, [llength $next] buffers"
  set points $next
  incr level
}

# Drive the top level from the port
foreach point $points {
  set payload [lindex $point 2]
  if { [string match *dbInst* $payload] } {
    [$payload findITerm A] connect $root_net
  } else {
    $payload connect $root_net
  }
}
puts "scan_enable_tree: $count buffers in $level levels"
