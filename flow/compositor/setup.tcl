# Compositor settings

foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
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

set signal_layers M2-M7
set clock_trunk_layers {M6 M7}

# Reserve 16 of every 48 M7 tracks
set m7_band_tracks 16
set m7_period_tracks 48

# Keep chains off synchronizer first stages
set sync_first_stages {*_sync.stage*}

set place_density 0.60
