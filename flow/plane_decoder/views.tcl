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
# The grid's via stacks on the rails at the north and south edges stand up to 23 nm beyond the
# outline (M3 17 nm, M4 12 nm, M5 23 nm), so each supply shape beyond it is added back as an
# obstruction of its own, and the top's router keeps its spacing from the real shapes. M1, V1
# and M2 are left out: their part beyond the outline is the row rail that the top's first row
# draws over it on the same net.
proc overhanging_supply_obstructions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set shared_rails {M1 V1 M2}
  set rects {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          lassign [$sbox getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
              [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
          }
        } else {
          lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          if {[$layer getName] in $shared_rails} continue
          # The parts beyond each edge; a corner beyond two edges is written twice
          set parts {}
          if {$y2 > [$die yMax]} { lappend parts [list $x1 [expr {max($y1, [$die yMax])}] $x2 $y2] }
          if {$y1 < [$die yMin]} { lappend parts [list $x1 $y1 $x2 [expr {min($y2, [$die yMin])}]] }
          if {$x2 > [$die xMax]} { lappend parts [list [expr {max($x1, [$die xMax])}] $y1 $x2 $y2] }
          if {$x1 < [$die xMin]} { lappend parts [list $x1 $y1 [expr {min($x2, [$die xMin])}] $y2] }
          foreach part $parts {
            dict lappend rects [$layer getName] [format "     RECT  %.3f %.3f %.3f %.3f ;" \
              {*}[lmap value $part {expr {$value / $microns}}]]
          }
        }
      }
    }
  }
  set lines {}
  set count 0
  foreach layer [dict keys $rects] {
    set unique [lsort -unique [dict get $rects $layer]]
    lappend lines "    LAYER $layer ;" {*}$unique
    incr count [llength $unique]
  }
  puts "flow: $count supply shapes beyond the outline added to the obstructions"
  return $lines
}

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
    if {[string match "  END*" $line] && $inside_obstruction} {
      set inside_obstruction 0
      lappend clipped {*}[overhanging_supply_obstructions]
    }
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
