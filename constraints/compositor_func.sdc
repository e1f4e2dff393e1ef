# Compositor functional constraints

# Define the clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan and test mode off
# scan_en and test_mode are static in functional use, so shift paths and the reset bypass are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Tie the chain inputs
# The chain inputs reach only scan-input pins, which are not selected while scan_en is 0.
set_case_analysis 0 [get_ports scan_in*]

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

# Budget the AXI read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arid* m_axi_rready}]
set_input_delay {*}$core_outside -max 400 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Budget the pixel stream
set pixel_inputs [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data* pix_sof pix_eol}]
set_input_delay {*}$core_outside -max 360 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 360 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# Budget the APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Release the chain outputs
# Each chain output carries the last flip-flop of its chain, which means nothing outside shift. The outputs keep a
# delay so that every port is constrained, but their paths are timed in the shift mode only.
set_output_delay {*}$core_outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[5]}]
set_false_path -to [get_ports scan_out*]

# Bound the reset pins
# rst_n and presetn assert asynchronously and release through a reset synchronizer in each domain. Their delay is
# bounded to one core period, and the hold and removal checks, which the synchronizers make void, are dropped.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the APB crossing
# clk and pclk are asynchronous. Every path between them ends in a two-flop synchronizer (Gray pointers, toggles,
# tags) or in data held until a synchronized tag qualifies it. Each path is bounded to one core period, which
# keeps the skew between Gray bits under a period, and its hold check is dropped.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
