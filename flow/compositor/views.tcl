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

# Shapes beyond the outline, as obstructions
# The supply via stacks on the rails at the outline's edges stand up to 23 nm beyond it: the top's
# own at the north edge and the partitions' at the south edge, which the partitions' abstract gives
# as obstructions. The writer's obstructions reach only the top's own shapes, so every supply shape
# of the top and every obstruction of a macro that stands beyond the outline is added as an
# obstruction of its own, on every layer, so that the chip's router keeps its spacing from them.
proc shapes_beyond_outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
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
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
      set rect [$obstruction getBox]
      $transform apply $rect
      lappend boxes [list [$obstruction getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set rects {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$layer eq "NULL"} continue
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
  set text ""
  set count 0
  foreach layer [dict keys $rects] {
    set unique [lsort -unique [dict get $rects $layer]]
    append text "    LAYER $layer ;\n" [join $unique \n] \n
    incr count [llength $unique]
  }
  puts "flow: $count shapes beyond the outline added to the obstructions"
  return $text
}

# Write the abstract once
# The abstract covers each used layer whole, but the reserved M7 bands must stay open to the chip's
# router. Its M7 obstruction is therefore cut into the pieces between the bands, each stopping one
# wire spacing short of a band, so that a chip wire on a band's outer track keeps its spacing. The
# shapes beyond the outline are then added at the end of the obstructions.
if {$view_corner eq "ss"} {
  set abstract [file join $views compositor.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set spacing [expr {([lindex $tracks 1] - [lindex $tracks 0] - [$m7 getWidth]) / $microns}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [expr {[$box xMin] / $microns}] [expr {[$box xMax] / $microns}]]
    }
  }
  set bands [lsort -real -index 0 $bands]

  set stream [open $abstract]
  set text [read $stream]
  close $stream
  set pattern {(\n    LAYER M7 ;\n)\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
  if {![regexp $pattern $text whole head left bottom right top]} {
    error "flow: no whole-layer M7 obstruction in $abstract"
  }
  set pieces {}
  set x $left
  foreach band $bands {
    lassign $band band_left band_right
    set end [expr {$band_left - $spacing}]
    if {$end > $x} { append pieces [format "     RECT  %.3f %s %.3f %s ;\n" $x $bottom $end $top] }
    set x [expr {$band_right + $spacing}]
  }
  if {$right > $x} { append pieces [format "     RECT  %.3f %s %s %s ;\n" $x $bottom $right $top] }
  regsub $pattern $text "$head$pieces" text
  set beyond [shapes_beyond_outline]
  if {![regsub {\n  OBS\n(.*?)\n  END\n} $text "\n  OBS\n\\1\n$beyond  END\n" text]} {
    error "flow: no obstruction section in $abstract"
  }
  set stream [open $abstract w]
  puts -nonewline $stream $text
  close $stream
  puts "flow: wrote $abstract, M7 open over [llength $bands] reserved bands"
}

# Time the routed top on extracted wires
read_spef [file join $block_dir final.spef]

# Write the timing model of this corner
write_timing_model -library_name compositor_$view_corner -cell_name compositor \
  [file join $views compositor_$view_corner.lib]
puts "flow: wrote [file join $views compositor_$view_corner.lib]"
