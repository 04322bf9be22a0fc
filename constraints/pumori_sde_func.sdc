# Pumori-SDE functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test pins
# Hold scan shift off, as in functional operation
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views exist at the typical corner only, so they carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Pixel streams
set stream_inputs [get_ports {s_left_tdata[*] s_left_tvalid s_left_tlast s_left_tuser s_right_tdata[*] s_right_tvalid s_right_tlast s_right_tuser}]
set_input_delay {*}$core_clock -max 400 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 330 [get_ports {s_left_tready s_right_tready}]
set_output_delay {*}$core_clock -min 0 [get_ports {s_left_tready s_right_tready}]

# Disparity stream
set_input_delay {*}$core_clock -max 400 [get_ports m_disp_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_disp_tready]
set disparity_outputs [get_ports {m_disp_tdata[*] m_disp_tvalid m_disp_tlast m_disp_tuser}]
set_output_delay {*}$core_clock -max 330 $disparity_outputs
set_output_delay {*}$core_clock -min 0 $disparity_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Test ports
# Chain 0 holds the APB flops, so its ports are timed against pclk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 400 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 330 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 330 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# Resets
set reset_budget 400
set_input_delay {*}$core_clock -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max $reset_budget [get_ports apb_presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_presetn]

# Reset exceptions
# Each reset port's budget counts from the clock arrival at the reference pin
# that at_mean_arrival picks, near the mean arrival, and -ignore_clock_latency
# leaves that arrival in the path. A bound of one period alone then leaves the
# period less the mean arrival and the budget: in run backend-11, 941 ps left
# 36 ps, 11 ps after the setup time, for a path of 31 ps from rst_n. So each
# bound adds the mean arrival and the budget to the period. The mean is the
# slow corner's, or that of the only corner, as the timer sees it when the
# constraints are read, so the bound is about one period after the budget.
# rst_n is asynchronous and feeds only the first stage of its synchronizer.
# Bound it by one clk period from the end of its budget.
set_max_delay [expr {941 + [mean_clock_arrival clk slow] + $reset_budget}] -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any hold miss on rst_n.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and feeds only the first stage of its synchronizer.
# Bound it by one pclk period from the end of its budget.
set_max_delay [expr {10000 + [mean_clock_arrival pclk slow] + $reset_budget}] -ignore_clock_latency -from [get_ports apb_presetn]
# The synchronizer absorbs any hold miss on apb_presetn.
set_false_path -hold -from [get_ports apb_presetn]

# Clock crossings
# The clocks are asynchronous. The commit request crosses through a synchronizer,
# and the configuration word behind it is held still until the acknowledge returns.
# Bound these paths by one clk period so that the word arrives before the request.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizer and the handshake absorb any hold miss from APB to core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, reload request and loaded status cross one bit each into synchronizers.
# Bound them by one pclk period without clock latency.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers absorb any hold miss from core to APB.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
