# Scan insertion by database edits

# Tell whether an instance is a spare cell
# Spare flops stay plain flops off the chains, even once an ECO gives them a clock.
proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}

# Replace every rising-edge flop by its scan twin
# DFFHQNxN becomes SDFHxN of the same flavour: both store the complement of D on QN, so the
# function is kept, and the scan input inverts too. The twin has two more pins, which the
# database refuses to swap in place, so each flop is rebuilt under its own name and nets. Flops
# with asynchronous controls (the reset synchronizers) have no scan twin and stay as they are.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_spare $inst]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
      }
      [$twin findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|ASYNC)} $master_name]} {
      lappend kept [$inst getName]
    }
  }
  puts "scan: $swapped flops replaced by scan flops, [llength $kept] left unscanned"
  foreach name $kept { puts "scan: unscanned $name" }
  return $swapped
}

# Order scan flops of one clock by location
# The flops are split into as many vertical slices as there are chains, with equal counts. Each
# chain walks the west half of its slice from the north edge down and the east half back up, in
# rows of row_height taken east and west in turn, so that both ends lie near the ports.
proc order_scan_flops {flops chains row_height} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $placed $first $last]
    set middle [expr {[llength $slice] / 2}]
    set down [serpentine [lrange $slice 0 [expr {$middle - 1}]] $row_height 1]
    set up [serpentine [lrange $slice $middle end] $row_height 0]
    lappend ordered [concat $down $up]
  }
  return $ordered
}

# Walk placed flops row by row, from the north or from the south
proc serpentine {entries row_height southward} {
  set step [ord::microns_to_dbu $row_height]
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $step}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$southward} { set keys [lreverse $keys] }
  set walk {}
  set eastward 1
  foreach row $keys {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} { set members [lreverse $members] }
    foreach entry $members { lappend walk [lindex $entry 0] }
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# Connect a port to a net, creating the net if the port has none
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net
# The port's old driver (the tie cell of the source's constant scan output) is removed once it
# has no other load.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        set free 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} { set free 0 }
        }
        if {$free} { odb::dbInst_destroy $inst }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch ordered flops into chains between scan ports
# Chain i runs from port in_ports[i] through its flops to out_ports[i].
proc stitch_scan_chains {ordered in_ports out_ports} {
  foreach walk $ordered in_port $in_ports out_port $out_ports {
    set previous [port_net $in_port]
    foreach inst $walk {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL" && [$si getNet] ne ""} { $si disconnect }
      $si connect $previous
      set previous [port_net_of_output $inst QN]
    }
    drive_port $out_port $previous
    puts "scan: chain from $in_port to $out_port holds [llength $walk] flops"
  }
}

# Find or make the net on an output pin
proc port_net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# List the scan flops whose clock pins a clock reaches
proc scan_flops_of_clock {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_spare $inst]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Move synchronizer first stages away from the end of a chain
# A chain that ends on a first stage would carry a crossing out to the scan output port.
proc clear_chain_end {walk patterns} {
  set last [expr {[llength $walk] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $walk $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} break
  }
  if {$index == $last || $index < 0} { return $walk }
  puts "scan: chain now ends on [[lindex $walk $index] getName]"
  return [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
}

# Report scan flops that no chain holds
proc report_unchained_flops {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq ""} {
      puts "scan: unchained [$inst getName]"
      incr loose
    }
  }
  puts "scan: $loose scan flops outside the chains"
  return $loose
}

# Find the clock gate above a flop
# The walk follows the clock net back through the tree's buffers and inverters. A flop that
# reaches its clock port through them alone belongs to the free group of that clock.
proc gate_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return "free [$bterm getName]" }
      error "scan: the clock of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} { return [$source getName] }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input [$iterm getNet] }
    }
    if {[llength $input] != 1} { error "scan: [$source getName] in the clock of [$inst getName] is no buffer" }
    set net [lindex $input 0]
  }
  error "scan: the clock pin of [$inst getName] is unconnected"
}

# Describe the scan flops of one clock for ordering
# Each entry holds the flop, its gate group, its leaf clock net, its place and the early arrival
# of its clock at the session's first corner, which ranks the groups.
proc scan_flop_entries {clock} {
  set entries {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_spare $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [lindex [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] 0]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    set box [$inst getBBox]
    lappend entries [list $inst [gate_group $inst] [[[$inst findITerm CLK] getNet] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$path arrival]]
  }
  return $entries
}

# Walk entries from a point, always to the nearest one left
proc nearest_walk {entries x y {x_index 3} {y_index 4}} {
  set walk {}
  while {[llength $entries]} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry $x_index] - $x) + abs([lindex $entry $y_index] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend walk $entry
    set x [lindex $entry $x_index]
    set y [lindex $entry $y_index]
  }
  return $walk
}

# Order scan flops by gate group, leaf cluster and place
# Groups follow one another from the latest clock to the earliest, so that a link between two
# groups launches no earlier than it captures, and groups of equal arrival go by name. With a
# window in ps, the next group is the nearest of those within the window of the latest one left,
# so a link may capture up to the window later than it launches. Within a group the leaf clusters
# and, within a cluster, the flops are taken nearest first.
proc order_by_gate_group {entries x y {window 0}} {
  set groups [dict create]
  foreach entry $entries { dict lappend groups [lindex $entry 1] $entry }
  set ranked {}
  dict for {group members} $groups {
    set sum 0.0
    foreach entry $members { set sum [expr {$sum + [lindex $entry 5]}] }
    lappend ranked [list $group [expr {$sum / [llength $members]}]]
  }
  set remaining [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $ranked]]
  set sequence {}
  while {[llength $remaining]} {
    set pick 0
    if {$window > 0} {
      set earliest [expr {[lindex $remaining 0 1] - $window * 1e-12}]
      set best {}
      set index 0
      foreach item $remaining {
        if {[lindex $item 1] < $earliest} break
        set distance [nearest_distance [dict get $groups [lindex $item 0]] $x $y]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set pick $index
        }
        incr index
      }
    }
    set group [lindex $remaining $pick 0]
    set remaining [lreplace $remaining $pick $pick]
    set clusters [dict create]
    foreach entry [dict get $groups $group] { dict lappend clusters [lindex $entry 2] $entry }
    set centres {}
    dict for {leaf members} $clusters {
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        incr sum_x [lindex $entry 3]
        incr sum_y [lindex $entry 4]
      }
      lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    foreach centre [nearest_walk $centres $x $y 1 2] {
      set members [nearest_walk [dict get $clusters [lindex $centre 0]] $x $y]
      lappend sequence {*}$members
      set x [lindex $members end 3]
      set y [lindex $members end 4]
    }
  }
  return $sequence
}

# Find the distance from a point to the nearest of some entries
proc nearest_distance {entries x y} {
  set best {}
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 3] - $x) + abs([lindex $entry 4] - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Cut an ordered sequence into chains of equal length
proc cut_into_chains {sequence chains} {
  set count [llength $sequence]
  set cut {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend cut [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  }
  return $cut
}

# Keep a synchronizer's first stage off the end of a chain
# The last flop that is no first stage moves to the end. It lies in the same group, so the group
# stays one run.
proc keep_stage_off_end {walk patterns} {
  set last [expr {[llength $walk] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set entry [lindex $walk $index]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [[lindex $entry 0] getName]]} { set matched 1 }
    }
    if {!$matched} break
  }
  if {$index == $last} { return $walk }
  if {$index < 0 || [lindex $walk $index 1] ne [lindex $walk end 1]} {
    error "scan: no flop of the last group can end the chain"
  }
  puts "scan: chain now ends on [[lindex $walk $index 0] getName]"
  return [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
}

# Tell whether an instance is a buffer or inverter of the data path
proc is_data_repeater {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} { return 0 }
  if {[string match ICG* [$master getName]]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Find the net from which a chain's input port reaches its first flop
# The walk passes the port buffer and any repeater up to the net that feeds a scan input.
proc chain_entry_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      set inst [$iterm getInst]
      if {[is_data_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "scan: $port_name reaches no scan input"
}

# Find the pin through which a chain's last flop drives its output port
# The walk goes back from the port through the port buffer and the repeaters that serve the port
# alone. It stops at the first net that also has other loads, such as a repeater that repair put
# between the last flop and both the port and the flop's own logic, so that only the port's branch
# moves to the new last flop.
proc chain_exit_pin {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set pin [list bterm $bterm]
  set net [$bterm getNet]
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || $loads > 1} { return $pin }
    if {![is_data_repeater $inst]} break
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [list iterm $iterm]
        set net [$iterm getNet]
      }
    }
  }
  error "scan: $port_name is driven by no scan flop"
}

# Remove repeaters that drive nothing, and the nets that they leave
proc remove_dangling_repeaters {nets keep} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $keep [$net getName]]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "" && ![is_data_repeater $driver]} continue
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Rebuild the links of the chains in a new order
# The ports and their buffers stay. Every scan input is taken off its old link, the repeaters that
# then drive nothing are removed, and each chain is linked again from its entry net to the pin that
# drives its output port.
proc relink_scan_chains {walks in_ports out_ports} {
  set entries {}
  set exits {}
  set keep [dict create]
  foreach in_port $in_ports out_port $out_ports {
    set entry [chain_entry_net $in_port]
    lappend entries $entry
    lappend exits [chain_exit_pin $out_port]
    dict set keep [$entry getName] 1
  }
  set old_nets {}
  foreach walk $walks {
    foreach item $walk {
      set si [[lindex $item 0] findITerm SI]
      set net [$si getNet]
      if {$net ne "NULL" && $net ne ""} {
        $si disconnect
        lappend old_nets $net
      }
    }
  }
  set removed [remove_dangling_repeaters [lsort -unique $old_nets] $keep]
  puts "scan: $removed repeaters of the old links removed"
  foreach walk $walks entry $entries exit $exits in_port $in_ports out_port $out_ports {
    set previous $entry
    foreach item $walk {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [port_net_of_output $inst QN]
    }
    lassign $exit kind pin
    $pin disconnect
    $pin connect $previous
    report_chain_groups $walk $in_port $out_port
  }
}

# Print a chain's length, groups and links between groups
proc report_chain_groups {walk in_port out_port} {
  set links 0
  set runs [dict create]
  set group ""
  set wire 0
  set longest 0
  set far 0
  set previous ""
  foreach item $walk {
    if {$previous ne ""} {
      set length [expr {abs([lindex $item 3] - [lindex $previous 3]) + abs([lindex $item 4] - [lindex $previous 4])}]
      incr wire $length
      if {$length > $longest} { set longest $length }
      if {$length > [ord::microns_to_dbu 20]} { incr far }
    }
    set previous $item
    if {[lindex $item 1] ne $group} {
      if {$group ne ""} { incr links }
      set group [lindex $item 1]
      dict incr runs $group
    }
  }
  set split 0
  dict for {name count} $runs {
    if {$count > 1} { incr split }
  }
  puts "scan: chain from $in_port to $out_port holds [llength $walk] flops in [dict size $runs] gate groups,\
    $links links between groups, $split groups split, [format %.0f [expr {[ord::dbu_to_microns $wire]}]] um between flops,\
    longest link [format %.1f [ord::dbu_to_microns $longest]] um, $far links over 20 um"
  return $links
}

# Find the middle of a set of ports
proc port_centre {port_names} {
  set sum_x 0
  set sum_y 0
  foreach name $port_names {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $port_names]}] [expr {$sum_y / [llength $port_names]}]]
}
