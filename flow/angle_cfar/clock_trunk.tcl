# Clock trunk and taps of the top

# Take the SRAM clock pins off the tree builder; post_cts.tcl hangs them on
# register leaves once the tree stands.
source $::env(FLOW_SCRIPTS)/pre_cts.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]

set spacing [expr { round($::env(CLOCK_TRUNK_SPACING) * $dbu) }]
lassign $::env(MACRO_KEEPOUT) halo_x halo_y

proc ::trunk_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Put a buffer between two nets at a point
proc ::trunk_buffer { master name input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { $x - $width / 2 }] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer a straight run every spacing, the last buffer at its far end
proc ::trunk_run { master prefix input points spacing } {
  set block [ord::get_db_block]
  set net $input
  set index 0
  foreach {x0 y0 x1 y1} $points {
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set steps [expr { max(1, int(ceil(double($length) / $spacing))) }]
    for { set step 1 } { $step <= $steps } { incr step } {
      set x [expr { $x0 + ($x1 - $x0) * $step / $steps }]
      set y [expr { $y0 + ($y1 - $y0) * $step / $steps }]
      set output [odb::dbNet_create $block "${prefix}_$index"]
      $output setSigType CLOCK
      ::trunk_buffer $master "${prefix}_buffer_$index" $net $output $x $y
      set net $output
      incr index
    }
  }
  puts [format "clock_trunk: %s, %d buffers" $prefix $index]
  return $net
}

# Split the clock gates whose registers lie far apart
source $::env(TOP_FLOW_DIR)/split_clock_gates.tcl

# Find the clock port, its net and its sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [::trunk_center [$clock_port getBBox]] port_x port_y
set engines {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "cfar_engine" } {
    lassign [::trunk_center [$iterm getBBox]] pin_x pin_y
    lappend engines [list $pin_y $pin_x $iterm [$inst getName]]
  } else {
    lappend sinks $iterm
  }
}
set engines [lsort -integer -index 0 $engines]
if { [llength $engines] != 4 } {
  error "clock_trunk: [llength $engines] engine clock pins on [$clock_net getName], expected 4"
}
puts "clock_trunk: [llength $sinks] top sinks and 4 engines on [$clock_net getName]"

# Find the spine: from the core's west edge to the engines' keep-out
set core [$block getCoreArea]
set spine_right [$core xMax]
foreach entry $engines {
  set spine_right [expr { min($spine_right, [[[$block findInst [lindex $entry 3]] getBBox] xMin]) }]
}
set spine_right [expr { $spine_right - round($halo_x * $dbu) }]

# Run the trunk up the middle of the reorder SRAMs' channel, the one gap
# that is free over the spine's whole height
set pair {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    lappend pair [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
if { [llength $pair] != 2 } {
  error "clock_trunk: [llength $pair] reorder SRAMs, expected 2"
}
set pair [lsort -integer -index 0 $pair]
set trunk_x [expr { ([lindex $pair 0 1] + [lindex $pair 1 0]) / 2 }]
set driver_x [expr { $spine_right - round($::env(CLOCK_ENGINE_DRIVER_INSET) * $dbu) }]

# Split points: midpoint of the column, then of each half
set pin_ys [lmap entry $engines { lindex $entry 0 }]
set middle_y [expr { ([lindex $pin_ys 0] + [lindex $pin_ys 3]) / 2 }]
set half_ys [list [expr { ([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2 }] \
  [expr { ([lindex $pin_ys 2] + [lindex $pin_ys 3]) / 2 }]]
puts [format "clock_trunk: port at %.1f %.1f, trunk at x %.1f to y %.1f, halves at y %.1f and %.1f" \
  [expr { double($port_x) / $dbu }] [expr { double($port_y) / $dbu }] [expr { double($trunk_x) / $dbu }] \
  [expr { double($middle_y) / $dbu }] [expr { [lindex $half_ys 0] / double($dbu) }] \
  [expr { [lindex $half_ys 1] / double($dbu) }]]

# Take every sink off the port's net
foreach iterm $sinks {
  $iterm disconnect
}
foreach entry $engines {
  [lindex $entry 2] disconnect
}

# Build the trunk from the port up the spine to the midpoint
set entry_y [expr { [$core yMin] + round(5 * $dbu) }]
set middle_net [::trunk_run $buffer_master clock_trunk $clock_net \
  [list $port_x $entry_y $trunk_x $entry_y $trunk_x $entry_y $trunk_x $middle_y] $spacing]

# Split to each half and on to each engine's tap, at equal length
set tap_nets {}
foreach half {0 1} {
  set half_y [lindex $half_ys $half]
  set half_net [::trunk_run $buffer_master clock_half$half $middle_net \
    [list $trunk_x $middle_y $trunk_x $half_y] $spacing]
  foreach index [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    set pin_y [lindex $pin_ys $index]
    lappend tap_nets [::trunk_run $buffer_master clock_branch$index $half_net \
      [list $trunk_x $half_y $trunk_x $pin_y] $spacing]
  }
}

# Drive each engine's clock pin from its tap, and give the top's sinks near
# it a root of their own on the same tap
set top_nets {}
foreach entry $engines tap_net $tap_nets index {0 1 2 3} {
  lassign $entry pin_y pin_x iterm name
  set engine_net [odb::dbNet_create $block clock_engine$index]
  $engine_net setSigType CLOCK
  ::trunk_buffer $buffer_master clock_engine${index}_driver $tap_net $engine_net $driver_x $pin_y
  $iterm connect $engine_net
  set top_net [odb::dbNet_create $block clock_top$index]
  $top_net setSigType CLOCK
  ::trunk_buffer $buffer_master clock_top${index}_root $tap_net $top_net $trunk_x \
    [expr { $pin_y - round(8 * $dbu) }]
  lappend top_nets $top_net
}

# Move each top sink to the nearest tap by height
set bounds [list [expr { ([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2 }] \
  [expr { ([lindex $pin_ys 1] + [lindex $pin_ys 2]) / 2 }] \
  [expr { ([lindex $pin_ys 2] + [lindex $pin_ys 3]) / 2 }]]
set counts {0 0 0 0}
foreach iterm $sinks {
  lassign [::trunk_center [[$iterm getInst] getBBox]] x y
  set region 0
  foreach bound $bounds {
    if { $y > $bound } {
      incr region
    }
  }
  $iterm connect [lindex $top_nets $region]
  lset counts $region [expr { [lindex $counts $region] + 1 }]
}
puts "clock_trunk: top sinks by tap, south to north: $counts"

# Connect the supplies first, since global_connect passes over dont_touch cells
global_connect

# Keep the trunk where it is
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Build the tree below the taps, below every clock gate and on fclk
set tree_nets [lmap net $top_nets { $net getName }]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    lappend tree_nets [[$gated getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm fclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_nets " "]]
puts "clock_trunk: tree below [llength $tree_nets] nets: [join $tree_nets { }]"
