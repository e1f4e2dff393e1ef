# Plane decoder hard-macro views

source flow/plane_decoder/setup.tcl
set view_corner $::env(VIEW_CORNER)
set corners [list [string toupper $view_corner]]
open_stage [file join $block_dir 5_final.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set views [file join $block_dir views]
file mkdir $views

# Write the abstract once
# Every layer that the partition uses is blocked over its outline, so the top routes over it on
# M7 alone and reaches it at its north pins. The writer grows the obstructions 23 nm past the
# outline, over the pins at the north edge, which leaves the top no way into them, so they are
# clipped to the outline after writing.
if {$view_corner eq "ss"} {
  set abstract [file join $views plane_decoder.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set handle [open $abstract]
  set lines [split [read $handle] \n]
  close $handle
  set clipped {}
  set inside_obstruction 0
  foreach line $lines {
    if {[string match "  OBS*" $line]} { set inside_obstruction 1 }
    if {$inside_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set line [format "%s%s %s %s %s%s" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}] $tail]
    }
    if {[string match "  END*" $line]} { set inside_obstruction 0 }
    lappend clipped $line
  }
  set handle [open $abstract w]
  puts -nonewline $handle [join $clipped \n]
  close $handle
  puts "flow: wrote $abstract"
}

# Time the routed partition on extracted wires
read_spef [file join $block_dir final.spef]
report_clock_tree clk

# Write the timing model of this corner
write_timing_model -library_name plane_decoder_$view_corner -cell_name plane_decoder \
  [file join $views plane_decoder_$view_corner.lib]
puts "flow: wrote [file join $views plane_decoder_$view_corner.lib]"
