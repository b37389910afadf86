# angle_cfar functional mode

set core_period 7.142
set fabric_period 14.285

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fclk -period $fabric_period [get_ports fclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# test_mode and scan_en are held at 0 in this mode. The flow leaves scan_en
# free (SDC_SCAN_ENABLE_FREE), so that it also repairs the shift paths for hold.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Flow only: scan_en itself gets no setup check. Every sign-off mode holds
    # it constant, and the tester changes it with cycles to spare, while at
    # this period its 4,000 enable pins in the engines would take repair
    # effort away from real paths.
    set_false_path -setup -from [get_ports scan_en]
}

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

# Descriptor input, west edge
set_port_budget $core 2.5 desc_*

# Gather request and read data, west edge
set_port_budget $core 3.9 gth_*

# Target output, north edge
set_port_budget $core 3.2 tgt_*

# AHB-Lite slave on fclk, north edge
set_port_budget $fabric 5.7 ahb_*
if {[info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
    # Flow only: the inputs get 0.8 ns more. The address decode ahead of the
    # read multiplexer is a long string of small cells, which sign-off's
    # extraction read 0.6 ns slower than the flow's estimate.
    set_input_delay {*}$fabric -max 6.5 [get_ports -filter "direction == input" ahb_*]
}

# Scan chains by clock domain
# Chains 0 to 15 run through the engines and 16 to 18 through the top's core
# registers; chain 19 holds the fabric registers.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core [expr {0.4 * $core_period}] $core_chains
set_port_budget $fabric [expr {0.4 * $fabric_period}] {scan_in[19] scan_out[19]}
set_port_budget $core [expr {0.4 * $core_period}] {scan_en test_mode}

# Fabric reset
# frst_n is released on an fclk edge by the SoC, so it is timed on fclk by
# recovery and removal like any other fabric input.
set_port_budget $fabric [expr {0.4 * $fabric_period}] frst_n

# Core reset
# rst_n is asynchronous and only reaches the reset synchroniser (and the reset
# nets through the test_mode bypass), so it has no input delay. Bound its paths
# to one core period and drop the hold check, which has no meaning for it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and fclk
# The clocks are asynchronous. Each path between them ends on a request or
# acknowledge synchroniser, or on a snapshot register that loads only after
# the synchronised request, two or more cycles after its data was launched.
# One core period without clock latency bounds the data ahead of its request.
# Hold has no meaning between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
