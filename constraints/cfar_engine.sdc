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

# Port drivers and loads
# The timing views are written without a driver on clk, since
# write_timing_model would add that cell's delay to every arc.
set driven_inputs {}
foreach port [all_inputs] {
  if { ![info exists ::env(ENGINE_VIEWS)] || [get_name $port] ne "clk" } {
    lappend driven_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.010 [all_outputs]

# Port budgets, counted from the mean register clock arrival. Each input
# leaves a repeater register in the spine and each output is captured by a
# register there, so 2.5 ns covers the top's clock-to-output, up to about
# 1.5 mm of buffered wire, and setup. The engine keeps the rest of the cycle
# for its own port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 2.5
set input_min 0.1
set output_max 2.5
set output_min 0.0

# Dispatch interface
set dispatch_inputs [engine_ports disp_start disp_tag* disp_range* disp_doppler* \
  disp_guard* disp_train* disp_scale* disp_wr_en disp_wr_addr* disp_wr_data*]
set_input_delay {*}$outside -max $input_max $dispatch_inputs
set_input_delay {*}$outside -min $input_min $dispatch_inputs
set_output_delay {*}$outside -max $output_max [engine_ports disp_ready]
set_output_delay {*}$outside -min $output_min [engine_ports disp_ready]

# Result interface
set result_outputs [engine_ports res_valid res_data* res_tag* res_count* res_last]
set_input_delay {*}$outside -max $input_max [engine_ports res_ready]
set_input_delay {*}$outside -min $input_min [engine_ports res_ready]
set_output_delay {*}$outside -max $output_max $result_outputs
set_output_delay {*}$outside -min $output_min $result_outputs

# Reset: released by a top register, checked by recovery and removal
set_input_delay {*}$outside -max $input_max [engine_ports rst_n]
set_input_delay {*}$outside -min $input_min [engine_ports rst_n]

# Scan
set scan_inputs [engine_ports scan_en test_mode scan_in*]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [engine_ports scan_out*]
set_output_delay {*}$outside -min $output_min [engine_ports scan_out*]
