# Clock tree helpers

# Give the tree builder its bound on skew
# OpenROAD's tree builder takes no bound, so this gives no option. The layout tool's session file
# replaces it where the tool has one.
proc tree_skew_options {limit} {
  return {}
}

# Take the clock pins of macros off a clock net
# The tree builder gives macros a tree of their own, balanced apart from the registers. Their
# pins are joined to the register tree's leaves once that is built.
proc detach_clock_pins {net_name macros} {
  set net [[ord::get_db_block] findNet $net_name]
  set pins {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
        lappend pins $iterm
      }
    }
  }
  puts "clock: [llength $pins] macro clock pins taken off $net_name"
  return $pins
}

# List the leaf nets of a built tree
# The walk follows buffers and inverters from the root net. A net that reaches anything else is a
# leaf, kept only where the clock arrives upright.
proc clock_leaf_nets {net_name} {
  set leaves {}
  set front [list [list [[ord::get_db_block] findNet $net_name] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set parity $inverted
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set parity [expr {!$inverted}]
        } else {
          set leaf 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $parity]
          }
        }
      }
      if {$leaf && !$inverted} { lappend leaves $net }
    }
    set front $next
  }
  return $leaves
}

# List the trunk nets of a clock
# The walk follows buffers, inverters and clock gates from the clock port. A net that feeds one of
# them is a trunk net, from the root down to the nets of the last cluster buffers.
proc clock_trunk_nets {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock: port $port_name is on no net" }
  set trunks {}
  set seen [dict create]
  set front [list [$port getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set feeds 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![clock_passes [$inst getMaster] [[$iterm getMTerm] getName]]} continue
        set feeds 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      if {$feeds} { lappend trunks $net }
    }
    set front $next
  }
  return $trunks
}

# Tell whether a cell passes a clock on from an input pin
# Buffers and inverters have one signal input and one output, and a clock gate takes the clock on
# CLK and puts it out on a pin whose name holds CLK.
proc clock_passes {master input_name} {
  if {![string match CORE* [$master getType]]} { return 0 }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} { return 1 }
  return [expr {$input_name eq "CLK" && [llength $outputs] == 1 && [string match *CLK* [lindex $outputs 0]]}]
}

# Keep every clock trunk net on the trunk layers
# The clock layer range reaches only nets that feed no clock pin of a register, and the router takes
# the latch of a clock gate for a register. So the nets into the clock gates, and the gated trees
# behind them, get the range net by net.
proc keep_clock_trunks {clocks low high} {
  set nets {}
  foreach clock $clocks { lappend nets {*}[clock_trunk_nets $clock] }
  route_nets_on_layers $nets $low $high
  puts "clock: [llength $nets] trunk nets of [join $clocks {, }] kept on $low-$high"
}

# Clock macro pins ahead of the register tree's leaves
# Each pin gets a buffer of its own beside it, fed by the net that lies the given number of stages
# above the nearest leaf buffer. A bank's clock pin loads a leaf as much as fifty flops do, which
# made a shared leaf 80 ps late, and a bank clocked a stage ahead of its flops needs no hold
# buffers on its inputs for its 50 ps of hold.
proc clock_pins_beside_leaves {net_name pins master_name stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set leaf_buffers {}
  foreach leaf [clock_leaf_nets $net_name] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set feed [clock_net_above $inst $stages]
    if {$feed eq ""} continue
    set box [$inst getBBox]
    lappend leaf_buffers [list $feed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $leaf_buffers]} { error "clock: $net_name has no leaf buffers" }
  set gap [ord::microns_to_dbu 2.0]
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance inf
    foreach entry $leaf_buffers {
      lassign $entry feed leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }

    # Place the buffer just outside the macro edge that holds the pin
    set macro [$pin getInst]
    set outline [$macro getBBox]
    set name "[$macro getName]_[[$pin getMTerm] getName]_buffer"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    if {abs($x - [$outline xMin]) < abs($x - [$outline xMax])} {
      set place_x [expr {[$outline xMin] - $gap - [$master getWidth]}]
    } else {
      set place_x [expr {[$outline xMax] + $gap}]
    }
    $buffer setLocation $place_x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "${name}_clk"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output_net
    $pin connect $output_net
    puts [format "clock: %s fed from %s, nearest leaf buffer %.1f um away" $name [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
}

# Find the clock net a number of buffer stages above a tree buffer
proc clock_net_above {inst stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
  }
  return $net
}

# Report insertion delay and skew of a clock at every corner
proc report_clock_tree {clock} {
  if {[llength $::corners] == 1} {
    report_clock_latency -clock $clock -include_internal_latency -digits 1
    report_clock_skew -clock $clock -digits 1
    report_clock_skew -hold -clock $clock -digits 1
    return
  }
  foreach corner [string tolower $::corners] {
    puts "clock: $clock at $corner"
    report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 1
    report_clock_skew -clock $clock -corner $corner -digits 1
    report_clock_skew -hold -clock $clock -corner $corner -digits 1
  }
}
