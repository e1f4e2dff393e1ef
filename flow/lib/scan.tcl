# Scan insertion by database edits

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
