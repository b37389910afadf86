# angle_cfar scan shift mode

set shift_period 40.0

# Clocks
# The tester runs both clocks at 25 MHz in shift.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name fclk -period $shift_period [get_ports fclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en and test_mode at 1, so the chains shift and the reset
# nets follow the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The timing views are written with TOP_VIEWS set and no driver on clk and
# fclk, since write_timing_model would add that cell's delay to every arc.
set driven_inputs {}
foreach port [all_inputs] {
    if {![info exists ::env(TOP_VIEWS)] || [get_name $port] ni {clk fclk}} {
        lappend driven_inputs $port
    }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
set_load 0.010 [all_outputs]

# Port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]
set budget [expr {0.4 * $shift_period}]

proc set_port_budget {arrival budget patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $patterns"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget $inputs
        set_input_delay {*}$arrival -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget $outputs
        set_output_delay {*}$arrival -min 0.0 $outputs
    }
}

# Functional ports by clock domain
set_port_budget $core $budget {desc_* gth_* tgt_*}
set_port_budget $fabric $budget {ahb_* frst_n}

# Scan chains by clock domain
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core $budget $core_chains
set_port_budget $fabric $budget {scan_in[19] scan_out[19]}

# Core reset
# In test_mode rst_n drives every core reset net, and the tester holds it
# inactive for the whole shift. It is asynchronous to clk, so its paths get
# the port budget as a bound and no hold check.
set_max_delay $budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and fclk
# No chain mixes the clocks, so only functional paths cross, and they carry
# no shift data. Keep them bounded as in the functional mode, with no hold
# check between asynchronous clocks.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
