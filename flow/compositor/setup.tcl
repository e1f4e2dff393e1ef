# Compositor settings

foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
if {[info exists ::env(LAYOUT_SESSION)]} { source $::env(LAYOUT_SESSION) }
set_thread_count $::env(THREADS)

set block compositor
set block_dir $::env(BLOCK_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set corners {SS}

set partition_views $::env(PARTITION_VIEWS)
set macro_lefs [list [kit_file lef fakeregfile_128x64.lef] [file join $partition_views plane_decoder.lef]]
set macro_libs [dict create \
  fakeregfile_128x64 [kit_file lib NLDM fakeregfile_128x64.lib] \
  plane_decoder [file join $partition_views plane_decoder_ss.lib]]

# Keep signals off M7
# After the reserved bands and the supply straps, about one M7 track in six is free, and the clock
# trunks need those for every north-south run. With signals on M7 as well, the router took trunk
# runs down to M5 at 27 nets in the band above the partitions.
set signal_layers M2-M6
set clock_trunk_layers {M6 M7}

# Allow each pin 1 um of trunk wire below the trunk layers for its access
# The bound is the trunk report's, which the routed repair uses to find trunk nets to route again.
set clock_stub_limit 1.0

# Reserve 16 of every 48 M7 tracks
# The bands start at track 5, so that 211 whole bands fit in the 10,106 tracks of the outline with
# 5 tracks spare at each edge. A start at track 32 would leave the last 26 tracks without a band,
# 9 tracks short of a third.
set m7_band_tracks 16
set m7_period_tracks 48
set m7_first_band_track 5

# Time the tied chain inputs by their clocks
set tied_chain_inputs [list \
  clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} \
  pclk {scan_in[5]}]

# Budget the scan enable against both clocks
# Against the other clock's registers the 909 ps bound between the clocks applies, which the pclk
# insertion and the partitions' own scan_en trees nearly fill. Repair works to 50 ps, 40 ps more
# than the shift mode's budget, which keeps the flat margin once hold repair has padded the tree.
set scan_enable_delays {clk 50 pclk 50}

# Keep chains off synchronizer first stages
set sync_first_stages {*_sync.stage*}

# Order the chains by gate group within 10 ps
# The top's 88 gate groups are small and spread over the band, so a strict order by arrival crosses
# the band at nearly every group and crowds the routes above the partitions. Groups whose mean
# arrivals lie within 10 ps, about the leaf skew inside one group, are taken nearest first.
set scan_group_window 10

set place_density 0.60

# Spare cells
# A 6 by 2 grid of clusters over the band, and one cluster each at the crossing reset and the APB
# slave, where a late fix is most likely.
set spare_grid {6 2}
set spare_spots {apb0 u_crossing_reset. apb1 u_apb_slave.}

# Clock trees
# LVT is the flavour of every clock buffer.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 30

# Repair after the tree at both corners
# The register files ask 50 ps of hold, and flat timing across the levels read hold a few ps worse.
set timing_corners {SS FF}
set setup_margin 5
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair the core inputs' hold against an earlier clock
# Flat timing across the levels takes the port budgets from the mean arrival of every register, the
# partitions' too, which lies about 8 ps earlier at FF than this level's own. The inputs whose
# minimum delay is 0 are repaired 15 ps further, so that they keep their hold in flat timing too.
set port_hold_margins {clk {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast pix_ready} 15}

# Routing
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
