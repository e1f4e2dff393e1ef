# Compositor clock trees

source flow/compositor/setup.tcl
set corners $timing_corners
open_stage [file join $block_dir 2_place.odb]

# Build the core and APB trees
# Each register file port hangs behind its own gate on the pipe clock, and the tree builder
# balances it like a register. The partitions stay on the core tree. Their timing views give the
# latency from their clock pin to their registers, and the tree balances the top's registers
# against it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer {*}[tree_skew_options $clock_max_skew]

# Keep the trunks behind the clock gates on the trunk layers
keep_clock_trunks {clk pclk} {*}$clock_trunk_layers

# Time against the built trees
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the top's own chains by gate group
# Chains 4 and 5 were stitched by place before the trees existed. Each is rebuilt so that every
# group's flops stand together, and no chain ends on a synchronizer's first stage.
foreach {chain clock} {4 clk 5 pclk} {
  set inputs [list "scan_in\[$chain\]"]
  set outputs [list "scan_out\[$chain\]"]
  set walk [order_by_gate_group [scan_flop_entries $clock] {*}[port_centre $inputs] $scan_group_window]
  relink_scan_chains [list [keep_stage_off_end $walk $sync_first_stages]] $inputs $outputs
}
save_stage [file join $block_dir 3_1_scan_order.odb]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
report_clock_tree clk
report_clock_tree pclk
save_stage [file join $block_dir 3_cts.odb]
