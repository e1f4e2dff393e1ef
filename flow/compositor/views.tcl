# Compositor hand-off views

source flow/compositor/setup.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list [string toupper $view_corner]]

# Read the partitions' model of this corner
# With one corner loaded the session reads the macro views as given, so the partition's view is
# named for the corner here.
dict set macro_libs plane_decoder [file join $partition_views plane_decoder_$view_corner.lib]
open_stage [file join $block_dir 5_final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set views [file join $block_dir views]
file mkdir $views

# Write the abstract once
if {$view_corner eq "ss"} {
  set abstract [file join $views compositor.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "flow: wrote $abstract"
}

# Time the routed top on extracted wires
read_spef [file join $block_dir final.spef]

# Write the timing model of this corner
write_timing_model -library_name compositor_$view_corner -cell_name compositor \
  [file join $views compositor_$view_corner.lib]
puts "flow: wrote [file join $views compositor_$view_corner.lib]"
