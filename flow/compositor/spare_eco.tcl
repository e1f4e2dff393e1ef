# Compositor metal-only ECO on spare cells

source flow/compositor/setup.tcl
set base_dir $::env(ECO_BASE_DIR)
set changes_file $::env(ECO_CHANGES)
set step $::env(ECO_STEP)
file mkdir [file join $block_dir reports]

set patched_def [file join $block_dir eco_patched.def]
set routed_def [file join $block_dir eco_routed.def]
set touched_list [file join $block_dir eco_touched_nets.txt]

# Route new wiring on M2 to M4
# Sign-off holds M5 and above, with their vias, as the base drew them, so the routing step fails
# if a touched net changes a shape there.
set eco_low_layer M2
set eco_high_layer M4

# Keep what still serves of the touched nets' wires
# The router then trims the branch to a pin that left a net and adds one to a pin that joined it,
# and the rest of the net stays as the base drew it, on the upper layers too. With 0 every touched
# net loses its wire and is routed anew on the ECO layers, which fails the check of the upper
# layers for a net that had wire there.
set keep_touched_wires 1

# Find the pin and the net that a change names
proc change_pin {instance_name pin_name where} {
  set inst [[ord::get_db_block] findInst $instance_name]
  if {$inst eq "NULL"} { error "eco: $where: no instance $instance_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: $where: $instance_name has no pin $pin_name" }
  return $iterm
}
proc change_net {name where} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: $where: no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco: $where: $name is a supply or special net"
  }
  return $net
}

# Tell whether a tie cell drives a net
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Move a pin to a net
# Spares and their tie nets are dont_touch in the base, which bars any reconnection, so the flags of
# the cell and both nets are lifted for the move and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst $net]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
}

# Apply a change description to the netlist
# One change a line, and # starts a comment. Names are the database's, escaped brackets included:
#   create_net NET
#   connect_input SPARE PIN NET                (the pin leaves its tie net)
#   connect_output SPARE PIN NET               (the pin must be open)
#   move_input INSTANCE PIN FROM_NET TO_NET
# No cell is added, removed, resized or moved. Returns each touched net, one that gained or lost a
# pin, as new or base.
proc apply_changes {path} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set touched [dict create]
  set handle [open $path]
  set number 0
  set operations 0
  while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    set where "[file tail $path] line $number"
    set arguments [lrange $words 1 end]
    incr operations
    switch -- [lindex $words 0] {
      create_net {
        if {[llength $arguments] != 1} { error "eco: $where: create_net takes a net name" }
        set name [lindex $arguments 0]
        if {[$block findNet $name] ne "NULL"} { error "eco: $where: net $name exists already" }
        odb::dbNet_create $block $name
        dict set touched $name new
        puts "eco: created net $name"
      }
      connect_input {
        if {[llength $arguments] != 3} { error "eco: $where: connect_input takes a spare, a pin and a net" }
        lassign $arguments instance_name pin_name net_name
        if {![string match ${::spare_prefix}* $instance_name]} { error "eco: $where: $instance_name is no spare" }
        set iterm [change_pin $instance_name $pin_name $where]
        set net [change_net $net_name $where]
        if {![$iterm isInputSignal]} { error "eco: $where: $instance_name/$pin_name is no input" }
        set old [$iterm getNet]
        if {![tie_net $old]} { error "eco: $where: $instance_name/$pin_name is not on a tie net" }
        reconnect $iterm $net
        foreach name [list [$old getName] $net_name] {
          if {![dict exists $touched $name]} { dict set touched $name base }
        }
        puts "eco: $instance_name/$pin_name from [$old getName] to $net_name"
      }
      connect_output {
        if {[llength $arguments] != 3} { error "eco: $where: connect_output takes a spare, a pin and a net" }
        lassign $arguments instance_name pin_name net_name
        if {![string match ${::spare_prefix}* $instance_name]} { error "eco: $where: $instance_name is no spare" }
        set iterm [change_pin $instance_name $pin_name $where]
        set net [change_net $net_name $where]
        if {![$iterm isOutputSignal]} { error "eco: $where: $instance_name/$pin_name is no output" }
        if {[$iterm getNet] ne "NULL"} {
          error "eco: $where: $instance_name/$pin_name is in use on [[$iterm getNet] getName]"
        }
        reconnect $iterm $net
        if {![dict exists $touched $net_name]} { dict set touched $net_name base }
        puts "eco: $instance_name/$pin_name drives $net_name"
      }
      move_input {
        if {[llength $arguments] != 4} { error "eco: $where: move_input takes an instance, a pin and two nets" }
        lassign $arguments instance_name pin_name from_name to_name
        set iterm [change_pin $instance_name $pin_name $where]
        set from [change_net $from_name $where]
        set to [change_net $to_name $where]
        if {![$iterm isInputSignal]} { error "eco: $where: $instance_name/$pin_name is no input" }
        if {[$iterm getNet] ne $from} { error "eco: $where: $instance_name/$pin_name is not on $from_name" }
        reconnect $iterm $to
        foreach name [list $from_name $to_name] {
          if {![dict exists $touched $name]} { dict set touched $name base }
        }
        puts "eco: $instance_name/$pin_name from $from_name to $to_name"
      }
      default { error "eco: $where: unknown operation [lindex $words 0]" }
    }
  }
  close $handle
  if {!$operations} { error "eco: $path holds no change" }

  # Check every touched net for one driver
  # A tie net may be left without loads; any other net needs one.
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { error "eco: net $name has $drivers drivers" }
    if {!$loads && ![tie_net $net]} { error "eco: net $name drives nothing" }
  }
  if {[llength [$block getInsts]] != $cells} { error "eco: the change added or removed cells" }
  puts "eco: $operations changes, [dict size $touched] touched nets: [join [dict keys $touched]]"
  return $touched
}

# Read the touched nets of the patch step
proc read_touched_nets {path} {
  set handle [open $path]
  set nets [dict create]
  while {[gets $handle line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] name origin
    dict set nets $name $origin
  }
  close $handle
  return $nets
}

# List the shapes of some nets above the ECO layers
# A via counts there when its upper layer lies above the top ECO layer.
proc held_shapes {nets} {
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $::eco_high_layer] getRoutingLevel]
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  set shapes {}
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getTopLayer] getRoutingLevel] <= $top_level} continue
        set what [$via getName]
      } else {
        if {[[$shape getTechLayer] getRoutingLevel] <= $top_level} continue
        set what [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Copy the wiring of some nets from a DEF
# Each path is encoded as the DEF reader does it: a NEW starts a path on its layer, with the net's
# non-default rule unless the path is a taper. The DEF's connections of each net must match the
# database's.
proc copy_wiring {path names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set texts [dict create]
  foreach name $names { dict set texts $name "" }

  # Collect the nets' text
  set handle [open $path]
  set inside 0
  set current ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^    - (\S+)} $line -> name]} {
      set current [expr {[dict exists $texts $name] ? $name : ""}]
    }
    if {$current ne ""} { dict append texts $current " $line" }
  }
  close $handle

  set encoder [odb::dbWireEncoder]
  foreach name $names {
    set net [$block findNet $name]
    set text [dict get $texts $name]
    if {$text eq ""} { error "eco: net $name is not in $path" }
    set listed [lsort [regexp -all -inline {\( \S+ \S+ \)} [lindex [split $text +] 0]]]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "( [[$iterm getInst] getName] [[$iterm getMTerm] getName] )" }
    foreach bterm [$net getBTerms] { lappend pins "( PIN [$bterm getName] )" }
    if {$listed ne [lsort $pins]} { error "eco: net $name has other connections in $path" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD) ([^;+]*)} $text -> type wiring]} continue
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set words [regexp -all -inline {\S+} $wiring]
    set start 0
    while {$start < [llength $words]} {
      set end [lsearch -start $start -exact $words NEW]
      if {$end < 0} { set end [llength $words] }
      set element [lrange $words $start [expr {$end - 1}]]
      set start [expr {$end + 1}]
      set layer [$tech findLayer [lindex $element 0]]
      set index 1
      if {[lindex $element 1] eq "TAPER"} {
        $encoder newPath $layer $type
        incr index
      } elseif {$rule ne "NULL"} {
        $encoder newPath $layer $type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
      set rect 0
      while {$index < [llength $element]} {
        set word [lindex $element $index]
        if {$word eq "("} {
          set close [lsearch -start $index -exact $element ")"]
          set values [lrange $element [expr {$index + 1}] [expr {$close - 1}]]
          set index [expr {$close + 1}]
          if {$rect} {
            $encoder addRect {*}$values
            set rect 0
            continue
          }
          if {[llength $values] != 2} { error "eco: net $name has a point with an extension" }
          lassign $values point_x point_y
          if {$point_x ne "*"} { set x $point_x }
          if {$point_y ne "*"} { set y $point_y }
          $encoder addPoint $x $y
        } elseif {$word eq "RECT"} {
          set rect 1
          incr index
        } else {
          set via [$tech findVia $word]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $word]
            if {$via eq "NULL"} { error "eco: net $name uses an unknown word $word" }
            $encoder addVia $via
          }
          incr index
        }
      }
    }
    $encoder end
  }
}

if {$step eq "patch"} {
  read_db [file join $base_dir 5_final.odb]
  set touched [apply_changes $changes_file]

  # Write the patched layout and the touched nets
  write_def $patched_def
  set handle [open $touched_list w]
  dict for {name origin} $touched { puts $handle "$name $origin" }
  close $handle

} elseif {$step eq "route"} {
  read_cell_views
  foreach lef $macro_lefs { read_lef $lef }
  read_def $patched_def
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set touched [read_touched_nets $touched_list]

  # Hold every untouched net as special wiring
  # The router moves other nets' wires to make way, the clock trunks too, whatever their wire type.
  # It leaves special wiring alone, so each untouched signal and clock net takes its routed shapes
  # as special wires. Reading the patched DEF, not the database, gives a clean session for this.
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special wiring, [dict size $touched] touched nets to route"

  # Set the layers of the touched nets
  # A range below a kept wire would have the router take that net up anew, so a net with wire above
  # the ECO layers keeps the base's ranges, and every other touched net gets the ECO layers.
  set held_before [held_shapes [dict keys $touched]]
  if {$keep_touched_wires} {
    set above [lsort -unique [lmap entry $held_before { lindex $entry 0 }]]
    set low_nets {}
    foreach name [dict keys $touched] {
      if {$name ni $above} { lappend low_nets [$block findNet $name] }
    }
    apply_routing_rules
    route_nets_on_layers $low_nets $eco_low_layer $eco_high_layer
  } else {
    foreach name [dict keys $touched] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal $eco_low_layer-$eco_high_layer -clock $eco_low_layer-$eco_high_layer
  }

  # Route the touched nets
  global_route
  set route_report [file join $block_dir reports eco_route_drc.rpt]
  file delete $route_report
  detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
  if {![file exists $route_report]} { error "eco: the router wrote no report" }
  set violations [count_route_violations $route_report]
  puts "eco: $violations routing violations"
  if {$violations} { error "eco: the touched nets did not route clean" }
  if {[llength [$block getInsts]] != $cells} { error "eco: the router added or removed cells" }

  # Check the upper layers of the touched nets
  set held_after [held_shapes [dict keys $touched]]
  if {$held_after ne $held_before} {
    set changed {}
    foreach entry [concat $held_before $held_after] {
      if {!($entry in $held_before && $entry in $held_after)} { lappend changed [lindex $entry 0] }
    }
    set changed [lsort -unique $changed]
    write_def $routed_def
    error "eco: nets [join $changed {, }] changed shapes above $eco_high_layer"
  }
  puts "eco: [llength $held_after] shapes of the touched nets above $eco_high_layer as in the base"
  write_def $routed_def

} elseif {$step eq "finish"} {
  set corners $timing_corners
  open_stage [file join $base_dir 5_final.odb]

  # Apply the change again and take the touched nets' new wiring
  # The stage's database is the base's with the change, so it keeps all that a DEF does not hold.
  set touched [apply_changes $changes_file]
  if {$touched ne [read_touched_nets $touched_list]} { error "eco: the change description changed since routing" }
  copy_wiring $routed_def [dict keys $touched]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Check placement, design rules and antennas
  check_placement -verbose
  puts "eco: placement legal"
  set drc_report [file join $block_dir reports eco_drc.rpt]
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} { error "eco: the design rule check wrote no report" }
  set violations [count_route_violations $drc_report]
  puts "eco: $violations design rule violations in the layout"
  set antennas 0
  foreach name [dict keys $touched] {
    incr antennas [check_antennas -net $name]
  }
  puts "eco: $antennas antenna violations on the touched nets"
  if {$violations || $antennas} { error "eco: the layout fails its checks" }

  # Write the layout before extraction
  save_stage [file join $block_dir 5_final.odb]
  write_final_files $block_dir $filler_masters

  # Time on extracted wires
  time_extracted_wires [file join $block_dir final.spef]
  report_stage eco_final
  report_clock_tree clk
  report_clock_tree pclk

} else {
  error "eco: unknown step $step"
}
