# cfar_engine partition budgets

# Clock latency from the engine's clk pin to its latest register or SRAM
# clock pin, at the slow corner with extracted parasitics and without
# derates, with clk driven as the top drives it. The timing views give clk
# a transition instead of the driver: 0.04 ns at the port brings the first
# clock buffers to the 0.06 ns that they see in place.
set budget_clock_driver sg13g2_buf_16
set budget_clock_transition 0.04
set budget_clock_latency_max 1.2
set budget_clock_spread_max 0.25

# Port budgets, counted from the mean register clock arrival. Each input
# leaves a repeater register in the spine and each output is captured by a
# register there, so 2.5 ns covers the top's clock-to-output, up to about
# 1.5 mm of buffered wire, and setup. The engine keeps the rest of the cycle
# for its own port registers.
set budget_input_max 2.5
set budget_input_min 0.1
set budget_output_max 2.5
set budget_output_min 0.0

# Port groups by interface
set budget_port_groups {
  dispatch input {disp_start disp_tag* disp_range* disp_doppler* disp_guard* disp_train* disp_scale*
    disp_wr_en disp_wr_addr* disp_wr_data*}
  dispatch output {disp_ready}
  result input {res_ready}
  result output {res_valid res_data* res_tag* res_count* res_last}
  reset input {rst_n}
  scan input {scan_en test_mode scan_in*}
  scan output {scan_out*}
}
