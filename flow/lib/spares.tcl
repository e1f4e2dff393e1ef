# Spare cells

# Cells of one spare cluster
# The AND-OR with four inputs and one of the inverters make a 2:1 mux, which the kit lacks. The
# flop is LVT like every register of the design.
set spare_kinds {
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_prefix spare_

# Find the free row spot nearest a point for a run of cells
# Rows are already cut around macros and their halos. Hard blockages are avoided as well, and the
# run is kept whole inside one row piece. Returns the row and the run's left edge, on the site grid.
proc spare_row_spot {x y width} {
  set block [ord::get_db_block]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend hard [[$blockage getBBox] getBox]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} continue
    set left [expr {min(max($x - $width / 2, $low), $high)}]
    set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set blocked 0
    foreach area $hard {
      if {$left < [$area xMax] && $left + $width > [$area xMin] && $row_y > [$area yMin] && $row_y < [$area yMax]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $left] }
  }
  if {$best eq ""} { error "spares: no row piece holds a cluster near ($x, $y)" }
  return [lrange $best 1 2]
}

# Add one cluster of spares with its tie cell, seeded in a row near a point
# Every input of the cluster, the flop's clock and data included, hangs on the cluster's tie net,
# and every output stays open.
proc add_spare_cluster {cluster x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set members [concat $::spare_kinds [list tie $::spare_tie_master]]
  set width 0
  foreach {kind master_name} $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    incr width [$master getWidth]
  }
  lassign [spare_row_spot $x $y $width] row left
  set tie_net [odb::dbNet_create $block "$::spare_prefix${cluster}_tie_lo"]
  set instances [dict create]
  foreach {kind master_name} $members {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "$::spare_prefix${cluster}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    dict set instances $kind $inst
  }
  [[dict get $instances tie] findITerm L] connect $tie_net
  return [list $instances $tie_net]
}

# Find the centre of the cells whose names start with a prefix
proc cells_centre {prefix} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$prefix*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "spares: no cells named $prefix*" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Add spare clusters on a grid over the rows and at the centres of named logic
# The grid covers the bounding box of the rows, so macros and cut rows push their clusters to the
# nearest free row piece. Each spot is a cluster name and the name prefix of the logic it serves.
# Repair, resizing and buffering must leave every spare alone, so the spares and their tie nets are
# dont_touch. The flops stay free of it, because OpenROAD's clock tree builder stops on a dont_touch
# flop (ODB-0370). They drive nothing, so repair has no cause to change them.
proc place_spare_cells {columns rows spots} {
  set block [ord::get_db_block]
  set region [odb::Rect]
  $region mergeInit
  foreach row [$block getRows] { $region merge [$row getBBox] }
  set step_x [expr {double([$region dx]) / $columns}]
  set step_y [expr {double([$region dy]) / $rows}]
  set clusters {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$region xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$region yMin] + ($row + 0.5) * $step_y)}]
      lappend clusters [list r${row}c$column $x $y]
    }
  }
  foreach {cluster prefix} $spots {
    lassign [cells_centre $prefix] x y count
    puts "spares: $cluster at the centre of $count cells named $prefix*"
    lappend clusters [list $cluster $x $y]
  }

  # Create, tie and protect the clusters
  set cells 0
  set area 0.0
  foreach entry $clusters {
    lassign $entry cluster x y
    lassign [add_spare_cluster $cluster $x $y] instances tie_net
    set_dont_touch [$tie_net getName]
    dict for {kind inst} $instances {
      set master [$inst getMaster]
      if {$kind ne "dff"} { set_dont_touch [$inst getName] }
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
  }
  puts [format "spares: %d clusters, %d cells, %.2f um2" [llength $clusters] $cells $area]
}
