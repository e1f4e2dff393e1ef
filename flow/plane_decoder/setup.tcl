# Plane decoder settings

foreach library [lsort [glob flow/lib/*.tcl]] { source $library }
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
set place_density 0.60
