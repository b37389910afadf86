# Flat timing across both levels

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL, cannot read $path"
    exit 1
  }
  return [file normalize $path]
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top [setting FLAT_TOP angle_cfar]
set engine [setting FLAT_ENGINE cfar_engine]
set root [setting FLAT_ROOT [pwd]]
set out [file normalize [setting FLAT_OUT]]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set arrivals_file ""
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
  set arrivals_file [file normalize $::env(FLAT_ARRIVALS)]
}
file mkdir $out
set tag "$mode/$corner"
set here [file dirname [file normalize [info script]]]

# A failure anywhere ends the session with a verdict, never a silent pass
if {[catch {

# Read cells, SRAMs and both netlists
foreach lib [setting FLAT_LIBERTY] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
read_verilog [need_file [setting FLAT_ENGINE_NETLIST]]
link_design $top
puts "flat_timing: $tag, linked $top"

# Find the engine instances
set instances {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $engine} {
    lappend instances [get_full_name $instance]
  }
}
set instances [lsort $instances]
if {![llength $instances]} {
  error "no instance of $engine in $top"
}
foreach instance $instances {
  if {![llength [get_cells -quiet $instance/*]]} {
    error "$instance holds no cells, so $engine was linked as an empty module"
  }
}
puts "flat_timing: $tag, [llength $instances] instances of $engine: $instances"

# Join the top's parasitics and each instance's into one flat SPEF
# Read by read_spef -path, an engine's port nets lose their wires inside the
# engine: the timer keeps the top net's parasitics for the driver and drops
# the other part, which made the engine's own hold paths 30 ps optimistic at
# its clock port. Each port net is therefore joined to its top net first.
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set engine_spef [need_file [setting FLAT_ENGINE_SPEF]]
set flat_spef $out/flat.spef
set stitch [list python3 $here/stitch_spef.py --top $top_spef --engine $engine_spef --out $flat_spef]
foreach instance $instances {
  lappend stitch --instance $instance
}
puts [exec {*}$stitch]
read_spef $flat_spef
puts "flat_timing: $tag, parasitics read"

# Read the top's SDC with the tree built
# The engine's SDC applies only inside its own run. In the flat run the top's
# constraints alone clock and bound every path.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
cd $root
foreach sdc [setting FLAT_SDC] {
  source [need_file $sdc]
}
cd $out
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Time with on-chip variation, recovery, removal and clock-gate checks, as
# sign-off does
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, since the SDC's arrival query reduced every net
# before its loads were final
read_spef $flat_spef
file delete $flat_spef

# Count nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) unannotated} $report]
if {[llength $counts] != 2} {
  error "cannot read report_parasitic_annotation:\n$report"
}
# Skip drivers that load nothing, such as clock-tree dummy loads and unused
# SRAM outputs, since they have no net to annotate
set unannotated 0
set annotation_file [open $out/annotation.rpt w]
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [sta::find_net $name]
    }
    if {$net eq "NULL"} {
      continue
    }
    set connected 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr connected
    }
    $iterator finish
    if {$connected < 2} {
      continue
    }
  }
  puts $annotation_file $name
  incr unannotated
}
close $annotation_file
puts "flat_timing: $tag, $unannotated loaded nets without parasitics (at most $max_unannotated), list in $out/annotation.rpt"

# Write the clock arrivals for the clock report, and stop there
# Each sink gets the active edge's arrival midway between early and late
# (without the derates) and the late one, in ns from the clock's edge. Each
# engine clock pin also gets its transition.
if {$arrivals_file ne ""} {
  set clock [setting FLAT_CLOCK clk]
  set arrivals [open $arrivals_file w]
  puts $arrivals "kind\tpin\tcell\tmid_ns\tlate_ns\tslew_ns"
  set written 0
  set missing 0
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set mid [::clock_arrival::at_vertex $vertex $edge]
    set late [::clock_arrival::edges $vertex $edge max]
    set late_key [lsearch -inline -index 0 [dict keys $late] $clock]
    if {![dict exists $mid $clock] || $late_key eq ""} {
      puts $arrivals "unclocked\t[get_full_name $pin]\t-\t-\t-\t-"
      incr missing
      continue
    }
    set mid_ns [expr {[lindex [dict get $mid $clock] 1] * 1e9}]
    set late_ns [expr {[dict get $late $late_key] * 1e9}]
    set cell [get_property [$pin instance] ref_name]
    puts $arrivals [format "sink\t%s\t%s\t%.4f\t%.4f\t-" [get_full_name $pin] $cell $mid_ns $late_ns]
    incr written
  }

  # Take each engine's clock pin at the first cell input behind it
  foreach instance $instances {
    set net [sta::find_net $instance/$clock]
    if {$net eq "NULL"} {
      error "no net $instance/$clock"
    }
    set first {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      set name [get_full_name $pin]
      if {![$pin is_leaf] || [sta::pin_direction $pin] ne "input" || ![string match $instance/* $name]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set mid [::clock_arrival::at_vertex $vertex rise]
      set late_key [lsearch -inline -index 0 [dict keys [::clock_arrival::edges $vertex rise max]] $clock]
      if {![dict exists $mid $clock] || $late_key eq ""} {
        continue
      }
      set mid_ns [expr {[lindex [dict get $mid $clock] 1] * 1e9}]
      set late_ns [expr {[dict get [::clock_arrival::edges $vertex rise max] $late_key] * 1e9}]
      if {![llength $first] || $mid_ns < [lindex $first 1]} {
        set first [list $name $mid_ns $late_ns [get_property $pin slew_max_rise]]
      }
    }
    $iterator finish
    if {![llength $first]} {
      error "no clocked cell input behind $instance/$clock"
    }
    puts $arrivals [format "engine_pin\t%s\t%s\t%.4f\t%.4f\t%.4f" $instance/$clock [lindex $first 0] \
                      [lindex $first 1] [lindex $first 2] [lindex $first 3]]
  }
  close $arrivals
  puts "flat_timing: $tag, $written sinks of $clock written to $arrivals_file, $missing without an arrival"
  exit 0
}

# Find the worst slack of each check
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -sort_by_slack \
                 -group_path_count 20 -endpoint_path_count 1] {
    set role [$end check_role]
    switch -glob -- $role {
      recovery { set check recovery }
      removal { set check removal }
      default { set check [expr {$side eq "max" ? "setup" : "hold"}] }
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $role [get_full_name [$end pin]]]
    }
  }
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/[expr {$side eq "max" ? "setup" : "hold"}].rpt
}

# Write each engine port's data times for the budget report
# The partition's port budgets count from the register nearest its mean
# register clock arrival, as at_mean_arrival picks it. OpenSTA takes that
# pin's late arrival for max delays and its early one for min delays, so the
# reference keeps both.
if {[setting FLAT_ENGINE_PORTS 0]} {
  set clock [setting FLAT_CLOCK clk]
  set ports_file $out/engine_ports.tsv
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $instances || [string match RM_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set mid [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $mid $clock]} {
      error "no $clock arrival at $name"
    }
    set rising [::clock_arrival::at_vertex $vertex rise 1]
    set rising_ns ""
    if {[dict exists $rising $clock]} {
      set rising_ns [expr {[lindex [dict get $rising $clock] 1] * 1e9}]
    }
    dict lappend registers $instance [list $name [expr {[lindex [dict get $mid $clock] 1] * 1e9}] $rising_ns $pin]
  }

  proc clock_edge_ns {pin clock side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [lsearch -inline -index 0 [dict keys $times] $clock]
    if {$key eq ""} {
      error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {[dict get $times $key] * 1e9}]
  }

  # Latest (max) or earliest (min) data arrival launched by the clock's
  # rising edge, in ns, by data edge
  proc data_arrivals {pin clock side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^} [$path tag] -> launch] || $launch ne $clock
            || [string match "*(clock *" [$path tag]]} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $edge] || ($side eq "max" ? $arrival > [dict get $found $edge]
                                              : $arrival < [dict get $found $edge])} {
          dict set found $edge $arrival
        }
      }
      $paths finish
    }
    return $found
  }

  # Required time at an output's driver, from the worst path through it
  # Vertex required times came out up to 50 ps later than report_checks on
  # the same path, because of how they take CRPR, so each edge and side gets
  # a path search of its own (about 0.1 s each).
  proc required_ns {pin clock side} {
    set arrivals [data_arrivals $pin $clock $side]
    set found "-"
    dict for {edge arrival} $arrivals {
      set ends [sta::find_timing_paths -to [get_clocks $clock] -${edge}_through $pin \
                  -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$side eq "max"} {
          set required [expr {$arrival + $slack}]
          if {$found eq "-" || $required < $found} {
            set found $required
          }
        } else {
          set required [expr {$arrival - $slack}]
          if {$found eq "-" || $required > $found} {
            set found $required
          }
        }
      }
    }
    return $found
  }

  set ports [open $ports_file w]
  puts $ports "# Written by scripts/flat_timing.tcl, $mode at $corner, in ns from the $clock edge"
  puts $ports "period\t[format %.4f [expr {[[sta::find_clock $clock] period] * 1e9}]]"
  foreach instance $instances {
    if {![dict exists $registers $instance]} {
      error "no register clocked by $clock in $instance"
    }
    set entries [dict get $registers $instance]
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $entries]}]
    set ranked {}
    foreach entry $entries {
      lassign $entry name mid rising pin
      if {$rising ne ""} {
        lappend ranked [list [expr {abs($rising - $mean)}] $name $pin]
      }
    }
    if {![llength $ranked]} {
      error "$instance has no register on the rising edge of $clock"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset reference pin
    puts $ports [format "reference\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $instance $reference [llength $entries] $mean \
                   [clock_edge_ns $pin $clock min] [clock_edge_ns $pin $clock max]]

    # Take inputs at the cells they load and outputs at the cell driving them
    set written 0
    foreach port [get_pins $instance/*] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set net [sta::find_net $name]
      set leaves {}
      if {$net ne "NULL"} {
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[$leaf is_leaf] && [sta::pin_direction $leaf] eq ($direction eq "output" ? "output" : "input")} {
            lappend leaves $leaf
          }
        }
      }
      set times [dict create late - early - setup - hold -]
      foreach leaf $leaves {
        set values [dict create]
        foreach {key side} {late max early min} {
          set arrivals [dict values [data_arrivals $leaf $clock $side]]
          if {[llength $arrivals]} {
            dict set values $key [tcl::mathfunc::$side {*}$arrivals]
          }
        }
        if {$direction eq "output"} {
          foreach {key side} {setup max hold min} {
            set required [required_ns $leaf $clock $side]
            if {$required ne "-"} {
              dict set values $key $required
            }
          }
        }
        dict for {key value} $values {
          set held [dict get $times $key]
          if {$held eq "-" || ($key in {late hold} && $value > $held) || ($key in {early setup} && $value < $held)} {
            dict set times $key $value
          }
        }
      }
      set fields {}
      foreach key {late early setup hold} {
        set value [dict get $times $key]
        lappend fields [expr {$value eq "-" ? "-" : [format %.4f $value]}]
      }
      puts $ports [join [list port $instance [string range $name [string length $instance/] end] $direction \
                           [llength $leaves] {*}$fields] "\t"]
      incr written
    }
    puts "flat_timing: $tag, $instance, $written ports, reference $reference at [format %.3f $mean] ns mean"
  }
  close $ports
  puts "flat_timing: $tag, engine port times written to $ports_file"
}

# Judge each check
set failed 0
foreach check {setup hold recovery removal} {
  if {![dict exists $worst $check]} {
    puts "flat_timing: $tag, FAIL, no $check path was timed"
    incr failed
    continue
  }
  lassign [dict get $worst $check] slack role pin
  set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
  puts [format "flat_timing: %s, %-8s %8.3f ns  %-4s (%s at %s)" $tag $check $slack $verdict $role $pin]
  if {$slack < 0} {
    incr failed
  }
}
if {$unannotated > $max_unannotated} {
  puts "flat_timing: $tag, FAIL, $unannotated loaded nets without parasitics, over $max_unannotated"
  incr failed
}

} message]} {
  puts "flat_timing: $tag, FAIL, $message"
  exit 1
}

if {$failed} {
  puts "flat_timing: FAIL $tag, $failed checks missed"
  exit 1
}
puts "flat_timing: PASS $tag"
exit 0
