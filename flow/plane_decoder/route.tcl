# Plane decoder routing

source flow/plane_decoder/setup.tcl
set corners $timing_corners
open_stage [file join $block_dir 3_cts.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
keep_clock_trunks {clk} {*}$clock_trunk_layers

# Route globally
# Overflow stops the stage here, before detailed routing is spent on it.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 \
  -congestion_report_file [file join $block_dir reports congestion.rpt]
report_wire_length -summary -global_route

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_1_global_route
save_stage [file join $block_dir 4_1_global_route.odb]

# Route in detail
set route_report [file join $block_dir reports 4_route_drc.rpt]
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
puts "flow: [count_route_violations $route_report] routing violations"
save_stage [file join $block_dir 4_2_detailed_route.odb]

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save before extraction
# Extraction drops the router's patches from the database.
save_stage [file join $block_dir 4_route.odb]

# Time on extracted wires
time_extracted_wires [file join $block_dir 4_route.spef]
report_stage 4_route
report_clock_tree clk
report_wire_length -summary -detailed_route
