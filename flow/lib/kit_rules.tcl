# Manufacturability rules

# Reserve one third of the M7 tracks in bands across the outline
# Each band covers the wire width of its outer tracks exactly, so the free tracks beside it keep
# their ordinary spacing and stay usable. The bands are routing obstructions, which the router,
# the via generator and the grid generator all respect. The first band starts at the given track,
# and the floorplan stops if the bands reserve less than a third of the tracks.
proc reserve_m7_bands {{band_tracks 16} {period_tracks 48} {first_track 32}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set bands 0
  set reserved 0
  for {set start $first_track} {$start < [llength $tracks]} {incr start $period_tracks} {
    set end [expr {min($start + $band_tracks, [llength $tracks]) - 1}]
    set x1 [expr {[lindex $tracks $start] - $half_width}]
    set x2 [expr {[lindex $tracks $end] + $half_width}]
    odb::dbObstruction_create $block $layer $x1 [$die yMin] $x2 [$die yMax]
    incr bands
    incr reserved [expr {$end - $start + 1}]
  }
  puts [format "kit rules: %d M7 bands reserve %d of %d tracks (%.2f%%)" \
    $bands $reserved [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}]]
  if {3 * $reserved < [llength $tracks]} {
    error "kit rules: the M7 bands reserve less than a third of the tracks"
  }
}

# Keep clock trunks on their two layers
# The range binds the nets from the clock root to the last cluster buffer, and the tree builder
# estimates its wires with the same two layers.
proc set_clock_trunk_layers {low high} {
  set_routing_layers -clock $low-$high
  set_wire_rc -clock -layers [list $low $high]
  puts "kit rules: clock trunks on $low-$high"
}

# Give single nets a range of routing layers
# OpenROAD's router takes a layer range for signal and clock nets as classes only, so this sets
# nothing. The layout tool's session file replaces it where the tool has a range for each net.
proc route_nets_on_layers {nets low high} {
  puts "kit rules: no layer range for single nets, [llength $nets] nets left to their class"
}

# Pad scan flops, clock gates and cells with five or more pins
# The list is found from the libraries read in the session: Liberty tells scan flops (a
# sequential cell with a scan input) and clock gates, the LEF gives the signal pin count.
proc pad_dense_cells {{sites 1}} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set name [$master getName]
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
      }
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      set scan 0
      set gate 0
      if {$lib_cell ne ""} {
        set gate [get_property $lib_cell is_clock_gate]
        if {[get_property $lib_cell is_sequential] && [llength [get_lib_pins -quiet $name/SI]]} {
          set scan 1
        }
      }
      if {$scan || $gate || $pins >= 5} { lappend masters $name }
    }
  }
  set_placement_padding -masters $masters -left $sites -right $sites
  puts "kit rules: $sites site of padding on each side of [llength $masters] masters"
  return $masters
}
