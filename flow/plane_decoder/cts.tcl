# Plane decoder clock tree

source flow/plane_decoder/setup.tcl
set corners $timing_corners
open_stage [file join $block_dir 2_place.odb]

# Build the register tree
# Each bank hangs behind its own gate on the pipe clock, and the tree builder balances it like a
# register, so the banks are no longer clocked ahead of the flops and their input hold is repaired.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer {*}[tree_skew_options $clock_max_skew]

# Keep the trunks behind the clock gates on the trunk layers
keep_clock_trunks {clk} {*}$clock_trunk_layers

# Time against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the chains by gate group
# The chains were stitched by place before the tree existed, so many links joined a gated branch
# to a free one and needed hold repair. Each link is now rebuilt so that every group's flops stand
# together, and the sequence is cut into chains of equal length.
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set sequence [order_by_gate_group [scan_flop_entries clk] {*}[port_centre $chain_inputs]]
relink_scan_chains [cut_into_chains $sequence $scan_chains] $chain_inputs $chain_outputs
save_stage [file join $block_dir 3_1_scan_order.odb]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin

# Recover area from paths with slack to spare
# Cells on paths that keep more than the setup margin are made smaller, which pays for the hold
# repair that the banks still need.
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_cts
report_clock_tree clk
save_stage [file join $block_dir 3_cts.odb]
