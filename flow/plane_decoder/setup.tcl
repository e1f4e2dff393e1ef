# Plane decoder settings

foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
if {[info exists ::env(LAYOUT_SESSION)]} { source $::env(LAYOUT_SESSION) }
set_thread_count $::env(THREADS)

set block plane_decoder
set block_dir $::env(BLOCK_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set corners {SS}

set macro_lefs [list [kit_file lef fakeram_256x128.lef]]
set macro_libs [dict create fakeram_256x128 [kit_file lib NLDM fakeram_256x128.lib]]

set signal_layers M2-M6
set clock_trunk_layers {M5 M6}

set scan_chains 4
set tied_chain_inputs {}

# Budget the scan enable inside the partition
# The flat scan_en path may take about 640 ps at SS from the top's port. A delay of 550 ps from
# the mean clock arrival leaves the partition about 250 ps from its pin to the last scan-enable
# pin after the setup margin, and the top's tree the rest.
set scan_enable_delays {clk 550}
set place_density 0.60

# Spare cells
# A 4 by 4 grid of clusters over the rows, about 38 by 51 um apart.
set spare_grid {4 4}
set spare_spots {}

# Clock tree
# LVT is the flavour of every clock buffer.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 30

# Repair after the tree at both corners
# The banks ask 50 ps of hold, and flat timing across the levels read block hold a few ps worse.
set timing_corners {SS FF}
set setup_margin 45
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_margins {}

# Routing
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
