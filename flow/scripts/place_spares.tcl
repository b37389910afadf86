# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr { $::env(SPARE_RADIUS) * $dbu }]
set pitch [expr { round($::env(SPARE_GRID) * $dbu) }]
set bucket [expr { round(10 * $dbu) }]

# Collect the registers, bucketed by 10 um
set registers {}
array unset ::spare_bucket_count
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend registers [list $x $y]
  set key "[expr { $x / $bucket }],[expr { $y / $bucket }]"
  if { [info exists ::spare_bucket_count($key)] } {
    incr ::spare_bucket_count($key)
  } else {
    set ::spare_bucket_count($key) 1
  }
}
if { [llength $registers] == 0 } {
  error "place_spares: no registers found"
}

# Offer a cluster site at every grid point inside a row
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([$box yMin] / $pitch) * $pitch }]
  if { $y < [$box yMin] } {
    set y [expr { $y + $pitch }]
  }
  if { $y >= [$box yMax] } {
    continue
  }
  set x [expr { ([$box xMin] / $pitch + 1) * $pitch }]
  while { $x < [$box xMax] - $pitch / 2 } {
    set key "$x,$y"
    if { ![info exists seen($key)] } {
      set seen($key) 1
      lappend candidates [list $x $y]
    }
    set x [expr { $x + $pitch }]
  }
}

# List the register buckets that each site reaches
set reach_buckets [expr { int(ceil(double($radius) / $bucket)) + 1 }]
set covers {}
foreach site $candidates {
  lassign $site x y
  set reached {}
  set bx [expr { $x / $bucket }]
  set by [expr { $y / $bucket }]
  for { set i [expr { $bx - $reach_buckets }] } { $i <= $bx + $reach_buckets } { incr i } {
    for { set j [expr { $by - $reach_buckets }] } { $j <= $by + $reach_buckets } { incr j } {
      if { ![info exists ::spare_bucket_count($i,$j)] } {
        continue
      }
      set dx [expr { ($i + 0.5) * $bucket - $x }]
      set dy [expr { ($j + 0.5) * $bucket - $y }]
      if { hypot($dx, $dy) <= $radius } {
        lappend reached "$i,$j"
      }
    }
  }
  lappend covers $reached
}

# Choose sites greedily, each reaching the most registers still unreached
array set left [array get ::spare_bucket_count]
set clusters {}
while { 1 } {
  set best -1
  set best_gain 0
  set index 0
  foreach reached $covers {
    set gain 0
    foreach key $reached {
      incr gain $left($key)
    }
    if { $gain > $best_gain } {
      set best $index
      set best_gain $gain
    }
    incr index
  }
  if { $best < 0 } {
    break
  }
  lappend clusters [lindex $candidates $best]
  foreach key [lindex $covers $best] {
    set left($key) 0
  }
}

# Place the cells of each cluster in a block around its site. Inputs are
# tied low, a flop's reset too, so that it holds still until a change wires
# it; each tie cell drives at most SPARE_TIE_FANOUT inputs.
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
set width_limit [expr { round($::env(SPARE_CLUSTER_WIDTH) * $dbu) }]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set spares {}
set tie_nets {}
set flops {}
set count 0
foreach site $clusters {
  lassign $site x0 y0
  set name "spare_c$count"
  set masters {}
  foreach kind $::env(SPARE_CELLS) {
    set master [$db findMaster $kind]
    if { $master eq "NULL" } {
      error "place_spares: no cell $kind"
    }
    lappend masters $master
  }
  if { $count % $::env(SPARE_FLOP_EVERY) == 0 } {
    lappend masters $flop_master
  }

  # Create the cells and gather the inputs to tie
  set inputs {}
  set cells {}
  set number 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master "${name}_[string map {sg13g2_ {}} [$master getName]]_$number"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getName] eq "CLK" } {
        $iterm connect $clock_net
      } else {
        lappend inputs $iterm
      }
    }
    if { $master eq $flop_master } {
      lappend flops $inst
    } else {
      lappend spares $inst
    }
    incr number
  }
  set ties [expr { int(ceil(double([llength $inputs]) / $::env(SPARE_TIE_FANOUT))) }]
  for { set tie 0 } { $tie < $ties } { incr tie } {
    set inst [odb::dbInst_create $block $tie_master "${name}_tie_$tie"]
    set net [odb::dbNet_create $block "${name}_tie_${tie}_low"]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr { $tie * $::env(SPARE_TIE_FANOUT) }] \
        [expr { ($tie + 1) * $::env(SPARE_TIE_FANOUT) - 1 }]] {
      $iterm connect $net
    }
    lappend tie_nets $net
    lappend spares $inst
    set cells [linsert $cells 0 $inst]
  }

  # Lay the cells out row by row from the site
  set x $x0
  set y $y0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $x0 + $width_limit } {
      set x $x0
      set y [expr { $y + $row_height }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + $width }]
  }
  incr count
}

# Connect the supplies first, since global_connect passes over dont_touch cells
global_connect

# Hold the spares and their ties against repair; flops stay free, since the
# tree builder stops on a dont_touch sink
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the cluster count, the area and the farthest register
set spare_area 0.0
foreach inst [concat $spares $flops] {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set farthest 0.0
foreach register $registers {
  lassign $register rx ry
  set nearest 1e12
  foreach site $clusters {
    lassign $site x y
    set nearest [expr { min($nearest, hypot($rx - $x, $ry - $y)) }]
  }
  set farthest [expr { max($farthest, $nearest) }]
}
set dbu2 [expr { double($dbu) * $dbu }]
puts [format "place_spares: %d clusters, %d spare cells and %d spare flops, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $count [llength $spares] [llength $flops] [expr { $spare_area / $dbu2 }] \
  [expr { 100.0 * $spare_area / $cell_area }] [expr { $cell_area / $dbu2 }]]
foreach inst [concat $spares $flops] {
  set kind [[$inst getMaster] getName]
  if { [info exists kinds($kind)] } {
    incr kinds($kind)
  } else {
    set kinds($kind) 1
  }
}
puts "place_spares: by kind: [lmap kind [lsort [array names kinds]] { string cat $kind " " $kinds($kind) }]"
puts [format "place_spares: every one of %d registers within %.1f um of a cluster (sites within %.0f um)" \
  [llength $registers] [expr { $farthest / $dbu }] $::env(SPARE_RADIUS)]
if { $farthest > $radius * 1.2 } {
  error [format "place_spares: a register lies %.1f um from the nearest cluster" [expr { $farthest / $dbu }]]
}
