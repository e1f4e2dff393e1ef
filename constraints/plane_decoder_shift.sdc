# Plane decoder scan shift constraints

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the design in shift
# Shift is timed with test_mode high. scan_en is left free, so that its fall ahead of the capture edge and its
# rise after it are timed to every scan flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget every port at the tester's rate
# scan_en is budgeted like the other inputs, because the partition sees clk alone. The bound between the
# top's two clocks is applied at the top, to the partition's scan_en arcs.
set boundary_inputs [get_ports {rst_n cfg_valid cfg_addr* cfg_data* frame_start req_credit feed_valid feed_data* feed_last pix_credit scan_in* scan_en}]
set boundary_outputs [get_ports {req_valid req_addr* req_len* feed_credit pix_valid pix_data* pix_eol stat_busy stat_error* scan_out*}]
set_input_delay {*}$outside -max 4500 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 4500 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
