# Clock leaf buffer sizes

# The tree builder sizes its leaves by fanout, so a leaf whose registers
# lie far apart, or that takes an SRAM clock pin after the tree, can give
# its pins a slow edge. Each leaf whose latest pin slew on the placement
# estimate exceeds CLOCK_LEAF_SLEW takes the next size of CLOCK_LEAF_SIZES
# until it meets it. Leaves are only ever made larger, so that the tree
# builder's balance stays where the slew allows.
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
puts [format "size_clock_leaves: %d leaves, %d steps up, latest pin slew %.3f ns against %.3f ns" \
  [llength $leaves] $resized $worst $limit]
