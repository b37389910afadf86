# Engine inputs held to the partition's least input delay

# The engine is signed off with its inputs arriving at least the budget's
# least input delay after its mean register clock (the partition budgets,
# ENGINE_BUDGETS). The top's hold repair reads only the engine view's own
# hold checks, which ask for less, so in run R5 u_engine0/disp_wr_addr[4]
# arrived 0.071 ns after the engine's mean register clock at the fast
# corner, against 0.1 ns. Each engine input whose earliest arrival at the
# fast corner is short of the budget plus ENGINE_INPUT_HOLD_MARGIN gets a
# delay cell beside the pin, while its setup slack at the slow corner stays
# above ENGINE_INPUT_SETUP_KEEP. The engine's mean register clock is its
# clock pin's arrival plus the mean that its fast view records, derated.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ENGINE_INPUT_HOLD_MARGIN)
set keep $::env(ENGINE_INPUT_SETUP_KEEP)
set delay_cell $::env(ENGINE_INPUT_HOLD_CELL)

source $::env(ENGINE_BUDGETS)
set engine_lib [lsearch -inline $::env(FAST_LIB_FILES) *cfar_engine*]
set clock_file [file join [file dirname $engine_lib] cfar_engine_clock_fast.txt]
set stream [open $clock_file]
set text [read $stream]
close $stream
if { ![regexp -line {^mean ([0-9.]+)$} $text -> ::engine_mean] } {
  error "engine_input_hold: no mean clock arrival in $clock_file"
}

# The partition's figure counts the engine's clock path with the early
# derate of the constraints, as flat timing reads it
set stream [open $::env(POST_CTS_SDC)]
set sdc [read $stream]
close $stream
if { ![regexp -line {^set_timing_derate -early ([0-9.]+) -cell_delay} $sdc -> ::engine_derate] } {
  error "engine_input_hold: no early cell derate in $::env(POST_CTS_SDC)"
}
set ::engine_mean [expr { $::engine_mean * $::engine_derate }]

# Budgeted inputs of the function mode
set least {}
foreach {group direction patterns} $budget_port_groups {
  if { $direction ne "input" || [lsearch -exact $budget_func_untimed $group] >= 0 } {
    continue
  }
  lassign [dict get $budget_func_delays $group input] latest earliest
  foreach pattern $patterns {
    dict set least $pattern $earliest
  }
}

proc ::hold_time { pin property } {
  set value [get_property $pin $property]
  if { $value eq "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# The figure that the budget bounds: earliest data arrival at the pin less
# the engine's mean register clock, both at the fast corner, which has the
# least arrivals of the corners loaded
proc ::input_figure { pin clock_pin } {
  set rise [::hold_time $pin arrival_min_rise]
  set fall [::hold_time $pin arrival_min_fall]
  set clock [::hold_time $clock_pin arrival_min_rise]
  if { $rise eq "" || $fall eq "" || $clock eq "" } {
    return ""
  }
  return [expr { min($rise, $fall) - $clock - $::engine_mean }]
}

estimate_parasitics -placement
set added 0
set checked 0
set short {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cfar_engine" } {
    continue
  }
  set clock_pin [get_pins [$inst getName]/clk]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set bound ""
    dict for {pattern value} $least {
      if { [string match $pattern $name] } {
        set bound $value
      }
    }
    if { $bound eq "" } {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set figure [::input_figure $pin $clock_pin]
    if { $figure eq "" } {
      continue
    }
    incr checked
    for { set stage 0 } { $stage < 3 && $figure < $bound + $margin } { incr stage } {
      set slack [::hold_time $pin slack_max]
      if { $slack eq "" || $slack < $keep } {
        lappend short [format "%s/%s %.3f ns (setup slack %s)" [$inst getName] $name $figure $slack]
        break
      }
      set box [$iterm getBBox]
      set location [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] \
        [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]]
      set before $figure
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name engine_input_hold -net_name engine_input_hold_net
      estimate_parasitics -placement
      set figure [::input_figure $pin $clock_pin]
      incr added
      puts [format "engine_input_hold: %s/%s from %.3f to %.3f ns after the engine's mean register clock, bound %.3f" \
        [$inst getName] $name $before $figure $bound]
    }
  }
}
foreach entry $short {
  puts "engine_input_hold: left short, no setup slack to spare: $entry"
}
puts "engine_input_hold: $checked engine inputs, $added delay cells, [llength $short] left short"
