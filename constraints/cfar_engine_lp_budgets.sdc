# cfar_engine partition budgets, release 1.3

# Release 1.1's budgets but for the clock latency, whose row the engine's
# power-sized tree moves from 1.2 to 1.45 ns (specification, Clocks and
# resets). The flows read release 1.1's file, whose other values these are.

# Clock latency from the engine's clk pin to its latest register or SRAM
# clock pin, at the slow corner with extracted parasitics and without
# derates, with clk driven as the top drives it. The timing views give clk
# a transition at the port instead of the driver, one for each corner, which
# brings the first clock buffers to the transition that they see in place.
set budget_clock_driver sg13g2_buf_16
set budget_clock_transition {slow 0.04 typ 0.029 fast 0.023}
set budget_clock_latency_max 1.45
set budget_clock_spread_max 0.25

# Port groups by interface
set budget_port_groups {
  dispatch input {disp_start disp_tag* disp_range* disp_doppler* disp_guard* disp_train* disp_scale*
    disp_wr_en disp_wr_addr* disp_wr_data*}
  dispatch output {disp_ready}
  result input {res_ready}
  result output {res_valid res_data* res_tag* res_count* res_last}
  reset input {rst_n}
  test input {scan_en test_mode}
  scan input {scan_in*}
  scan output {scan_out*}
}

# Latest and earliest delay outside the engine, counted from its mean
# register clock arrival (ns). Each dispatch and result input leaves a
# repeater register in the spine, so 2.5 ns covers the top's clock-to-output,
# up to about 1.5 mm of buffered wire, and setup. res_valid also sets the
# enables of the result repeater's clock gates through two gates, so the
# result outputs get 4.0 ns. The reset comes from the top's engine reset
# register, and so do scan_en and test_mode. The scan chain ports run from
# the top's south pins without a register: the top's budget of 40% of the
# period there plus up to 2.5 ns of spine.
set budget_func_delays {
  dispatch {input {2.5 0.1} output {2.5 0.0}}
  result {input {2.5 0.1} output {4.0 0.0}}
  reset {input {2.5 0.1}}
  test {input {2.5 0.1}}
  scan {input {5.4 0.1} output {5.4 0.0}}
}

# In scan shift the period is 40 ns, so the scan ports get 16 ns at the top's
# pins and the same 2.5 ns of spine
set budget_shift_delays {
  dispatch {input {2.5 0.1} output {2.5 0.0}}
  result {input {2.5 0.1} output {4.0 0.0}}
  reset {input {2.5 0.1}}
  test {input {2.5 0.1}}
  scan {input {18.5 0.1} output {18.5 0.0}}
}

# Groups with no clocked arrival in place. scan_en and test_mode are held by
# case analysis in both modes, and in scan shift the engines' reset comes
# straight from the top's rst_n port, which the tester holds inactive.
set budget_func_untimed {test}
set budget_shift_untimed {reset test}
