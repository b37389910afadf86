# Clock leaf buffer sizes

# The tree builder sizes its leaves by fanout, so a leaf whose registers
# lie far apart, or that takes an SRAM clock pin after the tree, can give
# its pins a slow edge. Each leaf whose latest pin slew on the placement
# estimate exceeds CLOCK_LEAF_SLEW takes the next size of CLOCK_LEAF_SIZES
# until it meets it. Leaves are only ever made larger, so that the tree
# builder's balance stays where the slew allows. A leaf still too slow at
# the largest size is moved among its loads, and if that is not enough its
# loads are split in two by place, each half with its own copy of the leaf
# among them.
set block [ord::get_db_block]
set db [ord::get_db]
set sizes $::env(CLOCK_LEAF_SIZES)
set limit $::env(CLOCK_LEAF_SLEW)
estimate_parasitics -placement

proc ::leaf_slew { inst } {
  set slew 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
  }
  return $slew
}

# Collect the leaves: buffers whose loads are all register or SRAM pins
set leaves {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $sizes [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch] } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  if { [llength [[$output getNet] getBTerms]] } {
    continue
  }
  set leaf 1
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if { [$load findITerm X] ne "NULL" || [$load findITerm Y] ne "NULL" || [$load findITerm GCLK] ne "NULL" || \
         [[$load getMaster] getName] eq "cfar_engine" } {
      set leaf 0
    }
  }
  if { $leaf && $loads } {
    lappend leaves $inst
  }
}

# Step each slow leaf up until its pins meet the limit
set resized 0
set worst 0.0
foreach inst $leaves {
  set slew [::leaf_slew $inst]
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  while { $slew > $limit && $index < [llength $sizes] - 1 } {
    incr index
    $inst swapMaster [$db findMaster [lindex $sizes $index]]
    set slew [::leaf_slew $inst]
    incr resized
  }
  set worst [expr { max($worst, $slew) }]
}

# Put a leaf at the centre of its loads
proc ::center_leaf { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $inst setPlacementStatus PLACED
}

# Split a leaf's loads along the longer side and give the second half a copy
proc ::split_leaf { inst } {
  set block [ord::get_db_block]
  set net [[$inst findITerm X] getNet]
  set placed {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
  }
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set placed [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $placed]
  set moved [lrange $placed [expr { [llength $placed] / 2 }] end]
  set index 1
  while { [$block findInst "[$inst getName]_slew$index"] ne "NULL" } {
    incr index
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slew$index"]
  set copy_net [odb::dbNet_create $block "[$net getName]_slew$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach entry $moved {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  ::center_leaf $inst
  ::center_leaf $copy
  return $copy
}

# Move, then split, each leaf that is still too slow
set moves 0
set splits 0
set worst 0.0
set centred {}
set queue $leaves
while { [llength $queue] } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [expr { [llength [[[$inst findITerm X] getNet] getITerms]] - 1 }]
  if { [::leaf_slew $inst] <= $limit } {
    set worst [expr { max($worst, [::leaf_slew $inst]) }]
  } elseif { [lsearch -exact $centred [$inst getName]] < 0 } {
    ::center_leaf $inst
    lappend centred [$inst getName]
    estimate_parasitics -placement
    lappend queue $inst
    incr moves
  } elseif { $loads >= 2 } {
    set copy [::split_leaf $inst]
    lappend centred [$copy getName]
    estimate_parasitics -placement
    lappend queue $inst $copy
    incr splits
  } else {
    set worst [expr { max($worst, [::leaf_slew $inst]) }]
  }
}
puts [format "size_clock_leaves: %d leaves, %d steps up, %d moved, %d split, latest pin slew %.3f ns against %.3f ns" \
  [llength $leaves] $resized $moves $splits $worst $limit]
