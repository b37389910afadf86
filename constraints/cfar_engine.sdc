# cfar_engine constraints

# Modes: func and shift hold the test controls by case analysis. With
# ENGINE_MODE unset (the flow), both stay free at the functional period, so
# that repair sees the shift paths as well.
set ::engine_mode flow
if { [info exists ::env(ENGINE_MODE)] } {
  set ::engine_mode $::env(ENGINE_MODE)
}

# Fail on a name that matches nothing
proc engine_ports { args } {
  set found {}
  foreach pattern $args {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      error "cfar_engine.sdc: no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

# Core clock
if { $::engine_mode eq "shift" } {
  set clock_period 40.0
} else {
  set clock_period 7.142
}
create_clock -name clk -period $clock_period [engine_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
switch $::engine_mode {
  func {
    # Hold scan shift and the reset bypass off in functional operation.
    set_case_analysis 0 [engine_ports scan_en]
    set_case_analysis 0 [engine_ports test_mode]
  }
  shift {
    # Hold scan shift and the reset bypass on while the chains shift.
    set_case_analysis 1 [engine_ports scan_en]
    set_case_analysis 1 [engine_ports test_mode]
  }
}

# Partition budgets
# The flow reads a copy of this file from its results folder, so it names
# the budgets file in ENGINE_BUDGETS. Elsewhere it lies beside this file.
if { [info exists ::env(ENGINE_BUDGETS)] } {
  source $::env(ENGINE_BUDGETS)
} else {
  source [file join [file dirname [file normalize [info script]]] cfar_engine_budgets.sdc]
}

# Port drivers and loads
# The timing views are written without a driver on clk, since
# write_timing_model would add that cell's delay to every arc. They get the
# transition that the top's clock driver gives instead.
set driven_inputs {}
foreach port [all_inputs] {
  if { ![info exists ::env(ENGINE_VIEWS)] || [get_name $port] ne "clk" } {
    lappend driven_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
if { [info exists ::env(ENGINE_VIEWS)] } {
  set_input_transition [dict get $budget_clock_transition $::env(ENGINE_VIEWS)] [get_ports clk]
}
set_load 0.010 [all_outputs]

# Port budgets by interface, shared with the top's flat timing
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set delays [expr { $::engine_mode eq "shift" ? $budget_shift_delays : $budget_func_delays }]
foreach {group direction patterns} $budget_port_groups {
  set ports [engine_ports {*}$patterns]
  lassign [dict get $delays $group $direction] latest earliest
  if { $direction eq "input" } {
    set_input_delay {*}$outside -max $latest $ports
    set_input_delay {*}$outside -min $earliest $ports
  } else {
    set_output_delay {*}$outside -max $latest $ports
    set_output_delay {*}$outside -min $earliest $ports
  }
}
