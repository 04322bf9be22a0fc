# Pumori-SDE scan shift mode

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test pins
# Hold every chain in shift
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, which releases the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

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

# Core ports
set core_inputs [get_ports {s_left_tdata[*] s_left_tvalid s_left_tlast s_left_tuser s_right_tdata[*] s_right_tvalid s_right_tlast s_right_tuser m_disp_tready rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {s_left_tready s_right_tready m_disp_tdata[*] m_disp_tvalid m_disp_tlast m_disp_tuser scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB ports
# Chain 0 holds the APB flops, so its ports are timed against pclk.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[0]}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Reset exceptions
# As in the functional mode, each bound adds the mean clock arrival and the
# port's budget to the period, since the budget counts from a reference pin's
# clock arrival that -ignore_clock_latency leaves in the path.
# rst_n is asynchronous and feeds only the first stage of its synchronizer.
# Bound it by one shift period from the end of its budget.
set_max_delay [expr {5000 + [mean_clock_arrival clk slow] + 2000}] -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any hold miss on rst_n.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and feeds only the first stage of its synchronizer.
# Bound it by one shift period from the end of its budget.
set_max_delay [expr {5000 + [mean_clock_arrival pclk slow] + 2000}] -ignore_clock_latency -from [get_ports apb_presetn]
# The synchronizer absorbs any hold miss on apb_presetn.
set_false_path -hold -from [get_ports apb_presetn]

# Clock crossings
# The tester gives the two clocks no fixed phase, and no chain mixes them, so
# only the functional crossings remain, through synchronizers and the handshake.
# Bound the APB to core crossings by one shift period without clock latency.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizer and the handshake absorb any hold miss from APB to core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the core to APB crossings by one shift period without clock latency.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizers absorb any hold miss from core to APB.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
