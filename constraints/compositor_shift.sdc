# Compositor scan shift constraints

# Define the clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold the design in shift
# Shift is timed with test_mode high, so the resets come straight from the pins. The tester holds both reset
# pins inactive while the chains shift, so they are constant here and their paths are timed in the functional
# mode alone. scan_en is left free, so that its fall ahead of the capture edge and its rise after it are timed
# to every scan flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n presetn}]

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the return-buffer macros
# The 128x64 register file has a typical view only, so its delays and its setup check get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Budget the clk ports
set core_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arid* m_axi_rready pix_valid pix_data* pix_sof pix_eol scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Budget the pclk ports
# Chain 5 runs through the pclk flip-flops, so its ends are timed against pclk.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[5]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[5]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Budget the scan enable
# scan_en reaches flip-flops and clock gates of both clocks, so it is budgeted against each. A path to the
# other clock's registers falls under the 909 ps bound below, together with the launching clock's mean
# arrival and the setup time, so the budget is kept to 10 ps and the rest is left to the longest flat path.
# Hold is checked at each clock's registers against that clock's budget.
set scan_enable_max 10
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max $scan_enable_max $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$apb_outside -max $scan_enable_max -add_delay $scan_enable
set_input_delay {*}$apb_outside -min 0 -add_delay $scan_enable

# Bound the APB crossing
# clk and pclk stay asynchronous in shift. Functional paths between them keep the one-period bound of the
# functional mode and drop their hold check, and so do scan_en paths from one clock's budget to the other
# clock's registers. The chains never cross, because each chain holds one clock.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
