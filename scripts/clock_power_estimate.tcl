# Clock power estimate of a placed database

# Run through the flow's run target with CORNERS=typ, ESTIMATE_STEM (such
# as 4_cts) and ACTIVITY, a sign-off activity file of an earlier layout of
# the same RTL. Registers, gates and logic keep their names from layout to
# layout, so their activity carries over; each clock buffer takes the
# activity of the gate or port above it. Wires are the placement estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ESTIMATE_STEM).odb $::env(ESTIMATE_STEM).sdc
estimate_parasitics -placement

# Read the activity of matching pins and ports
namespace eval ::so {}
set stream [open $::env(ACTIVITY)]
foreach line [split [read $stream] "\n"] {
  if { [string match {set *} $line] } {
    eval $line
  }
}
close $stream
set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists ::so::activity($name)] } {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr matched
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists ::so::activity($name)] } {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "clock_power_estimate: $matched pins take the activity file's figures"
if { $matched == 0 } {
  error "clock_power_estimate: no pin of the design is in $::env(ACTIVITY)"
}

# Follow a clock net up through buffers and inverters to a gate or port
proc ::source_activity { net depth } {
  if { $depth > 40 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]"
    set master [[$inst getMaster] getName]
    if { [info exists ::so::activity($name)] && ![regexp {^sg13g2_(buf|inv)_} $master] } {
      return $::so::activity($name)
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        return [::source_activity [$input getNet] [expr { $depth + 1 }]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [info exists ::so::activity([$bterm getName])] } {
      return $::so::activity([$bterm getName])
    }
  }
  return ""
}

# Give each clock buffer its source's activity
set block [ord::get_db_block]
set buffers 0
set unknown 0
set sums [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(buf|inv|slgcp)_} $master] } {
    continue
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input $iterm
    }
  }
  if { $output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  if { $master ne "sg13g2_slgcp_1" } {
    set activity [::source_activity [$input getNet] 0]
    if { $activity eq "" } {
      incr unknown
      continue
    }
    foreach iterm [list $input $output] {
      sta::set_power_pin_activity [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$activity
    }
    incr buffers
  }
  dict lappend sums $master [$inst getName]
}
puts "clock_power_estimate: $buffers clock buffers take their source's activity, $unknown have none"
if { $unknown > 0 } {
  error "clock_power_estimate: $unknown clock buffers reach no gate or port with an activity"
}

# Report the clock cells by master, then the groups
set total 0.0
dict for {master names} $sums {
  set power 0.0
  foreach name $names {
    set power [expr { $power + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3] }]
  }
  set total [expr { $total + $power }]
  puts [format "clock_power_estimate: %-16s %5d cells %7.3f mW" $master [llength $names] [expr { $power * 1e3 }]]
}
puts [format "clock_power_estimate: clock cells %.3f mW" [expr { $total * 1e3 }]]
report_power
