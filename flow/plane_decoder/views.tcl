# Plane decoder hard-macro views

source flow/plane_decoder/setup.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list [string toupper $view_corner]]
open_stage [file join $block_dir 2_place.odb]
estimate_parasitics -placement
set views [file join $block_dir views]
file mkdir $views

# Write the abstract once
# Every layer that the partition uses is blocked over its outline, so the top routes over it on
# M7 alone and reaches it at its north pins.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views plane_decoder.lef]
  puts "flow: wrote [file join $views plane_decoder.lef]"
}

# Write the timing model of this corner
write_timing_model -library_name plane_decoder_$view_corner -cell_name plane_decoder \
  [file join $views plane_decoder_$view_corner.lib]
puts "flow: wrote [file join $views plane_decoder_$view_corner.lib]"
