# Compositor routed repair

source flow/compositor/setup.tcl
set corners $timing_corners
open_stage [file join $block_dir 4_route.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file join $block_dir 4_route.spef]
keep_clock_trunks {clk pclk} {*}$clock_trunk_layers
report_stage 4_eco_before

# Repair what fails on extracted wires
# The margins were kept before routing, so this round mends misses only and leaves met ends alone.
remove_fillers
set before [placed_cell_masters]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold 0
legalize_changed_cells $before
global_route -end_incremental

# Route the changed nets
set route_report [file join $block_dir reports 4_eco_drc.rpt]
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
puts "flow: [count_route_violations $route_report] routing violations"
reroute_trunk_misses $block_dir $clock_trunk_layers $clock_stub_limit 3
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage [file join $block_dir 4_eco.odb]

time_extracted_wires [file join $block_dir 4_eco.spef]
report_stage 4_eco
report_clock_tree clk
report_clock_tree pclk
