# Plane decoder functional constraints

# Define the clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan and test mode off
# scan_en and test_mode are static in functional use, so shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Set drivers and loads
# Write the partition's timing views from a copy without the set_driving_cell line, because the model
# would otherwise count the clock driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the line banks
# The 256x128 line bank has a typical view only, so its delays and its setup check get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Count budgets from the mean clock arrival
# Both levels register every boundary port, so each boundary path runs from a flip-flop on one side to a
# flip-flop on the other in 909 - 30 = 879 ps. The partition keeps 279 ps, for its input buffer, wire and setup
# or for its clock-to-output and wire to the pin, because its port registers sit in the north band beside the
# pins. The top keeps the other 600 ps for its own flip-flop and the longer route through the channels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max 600

# Budget the reset and configuration
set config_inputs [get_ports {rst_n cfg_valid cfg_addr* cfg_data* frame_start}]
set_input_delay {*}$outside -max $outside_max $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Budget the read requests
set request_inputs [get_ports req_credit]
set request_outputs [get_ports {req_valid req_addr* req_len*}]
set_input_delay {*}$outside -max $outside_max $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $outside_max $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Budget the feed
set feed_inputs [get_ports {feed_valid feed_data* feed_last}]
set feed_outputs [get_ports feed_credit]
set_input_delay {*}$outside -max $outside_max $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max $outside_max $feed_outputs
set_output_delay {*}$outside -min 0 $feed_outputs

# Budget the pixels
set pixel_inputs [get_ports pix_credit]
set pixel_outputs [get_ports {pix_valid pix_data* pix_eol}]
set_input_delay {*}$outside -max $outside_max $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $outside_max $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# Budget the status
set status_outputs [get_ports {stat_busy stat_error*}]
set_output_delay {*}$outside -max $outside_max $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Budget the scan chain ends
# The chains run from partition to partition at the top, so their ends get the same flip-flop to flip-flop
# budget as the other ports.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $outside_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
