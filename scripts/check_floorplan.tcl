# Floorplan and scan check of a placed block

set def_file $::env(FLOORPLAN_DEF)
set block_name $::env(FLOORPLAN_BLOCK)
set settings_file $::env(FLOORPLAN_SETTINGS)
set kit $::env(PLATFORM_DIR)

# Targets of each block
# The outline is the frozen one (2,834 sites by 752 rows), with a tolerance of a few rows. Utilization is held
# to the limit at placement and only reported against the target. CI checks the clock tree stage,
# whose figure includes the tree and the hold buffers, but routing and its repair still add cells.
# The keep-out is the row cut around each bank that leaves room for its end caps.
set targets [dict create plane_decoder {
  width 153.036 height 203.04 outline_tolerance 0.01
  utilization_target 52.0 utilization_limit 60.0
  bank_master fakeram_256x128 bank_count 8
  keepout_x 1.0 keepout_y 0.5 min_channel 10.0
  port_edge north top_layer M6 clock_layers {M5 M6}
  scan_chains 4 scan_in scan_in scan_out scan_out unscanned {*reset_sync*} chain_balance 1
  spare_prefix spare_ spare_flops 16
}]
if {![dict exists $targets $block_name]} {
  puts "floorplan: no targets for $block_name"
  exit 1
}
set target [dict get $targets $block_name]

# Count and print the verdicts
set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "floorplan: pass $item: $detail"
  } else {
    incr ::failed
    puts "floorplan: FAIL $item: $detail"
  }
}

# Read the kit and the placed block
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  read_lef [file join $kit lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
read_lef [file join $kit lef [dict get $target bank_master].lef]
foreach lib [lsort [glob [file join $kit lib NLDM asap7sc7p5t_{SEQ,INVBUF}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]]] {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Read the flow's settings without running them
# The settings file loads the flow's library and sets the thread count, so both are stubbed and
# only its variables are kept.
set settings [interp create]
$settings eval {
  rename source {}
  proc source {args} {}
  proc unknown {args} {}
}
foreach name {THREADS BLOCK_DIR NETLIST SDC_FILE} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
set channel [open $settings_file]
$settings eval [read $channel]
close $channel
puts "floorplan: $block_name from $def_file, settings from $settings_file"

# Check the outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set tolerance [dict get $target outline_tolerance]
set width_error [expr {abs($width / [dict get $target width] - 1.0)}]
set height_error [expr {abs($height / [dict get $target height] - 1.0)}]
verdict [expr {$width_error <= $tolerance && $height_error <= $tolerance}] outline \
  [format "%.3f x %.3f um against %.0f x %.0f um (%.1f%% and %.1f%%, at most %.0f%%)" $width $height \
    [dict get $target width] [dict get $target height] \
    [expr {100 * $width_error}] [expr {100 * $height_error}] [expr {100 * $tolerance}]]

# Sum cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$kind eq "BLOCK"} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[string match *WELLTAP* $kind] || [string match ENDCAP* $kind] || [string match TAPCELL* [$master getName]]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {$utilization <= [dict get $target utilization_limit]}] utilization \
  [format "%.1f%% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f um2), target %.0f%%, limit %.0f%%" \
    $utilization $core_area [dict get $area cells] [dict get $area taps] [dict get $area macros] \
    [dict get $target utilization_target] [dict get $target utilization_limit]]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $target bank_master]} { lappend banks $inst }
}
verdict [expr {[llength $banks] == [dict get $target bank_count]}] banks \
  "[llength $banks] of [dict get $target bank_master], [dict get $target bank_count] expected"

# Find the edge that holds a bank's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [$iterm getBBox]
  }
  if {[llength $pins] == 0} { return none }
  set xmin [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
  set xmax [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
  set ymin [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
  set ymax [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
  set distances [dict create \
    west [expr {$xmin - [$box xMin]}] east [expr {[$box xMax] - $xmax}] \
    south [expr {$ymin - [$box yMin]}] north [expr {[$box yMax] - $ymax}]]
  set edge none
  set nearest {}
  dict for {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $name
    }
  }
  return $edge
}

# Measure the free space in front of a box edge, up to the next bank or the die edge
proc space_in_front {inst edge others die} {
  set box [$inst getBBox]
  switch $edge {
    west  { set space [expr {[$box xMin] - [$die xMin]}] }
    east  { set space [expr {[$die xMax] - [$box xMax]}] }
    south { set space [expr {[$box yMin] - [$die yMin]}] }
    north { set space [expr {[$die yMax] - [$box yMax]}] }
    default { return [list 0 die] }
  }
  set facing die
  foreach other $others {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$edge in {west east}} {
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
      set gap [expr {$edge eq "west" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
    } else {
      if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
      set gap [expr {$edge eq "south" ? [$box yMin] - [$obox yMax] : [$obox yMin] - [$box yMax]}]
    }
    if {$gap >= 0 && $gap < $space} {
      set space $gap
      set facing [$other getName]
    }
  }
  return [list $space $facing]
}

# Check that each bank's pin edge faces a channel
set min_channel [dict get $target min_channel]
set opposite [dict create west east east west north south south north]
foreach bank $banks {
  set edge [pin_edge $bank]
  lassign [space_in_front $bank $edge $banks $die] space facing
  set space [um $space]
  set detail [format "%s at %s, pins %s, %.2f um to %s" [$bank getName] [$bank getOrient] $edge $space $facing]
  if {$facing ne "die"} {
    set facing_inst [$block findInst $facing]
    if {[pin_edge $facing_inst] eq [dict get $opposite $edge]} { append detail ", a shared channel" }
  }
  verdict [expr {$edge ne "none" && $space >= $min_channel}] "bank channel" "$detail, at least $min_channel um"
}

# Check the keep-out around each bank
# Cells are checked by their bounding boxes, so a tap or end cap that abuts a bank counts.
set keepout_x [expr {round([dict get $target keepout_x] * $dbu)}]
set keepout_y [expr {round([dict get $target keepout_y] * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  set x1 [expr {[$box xMin] - $keepout_x}]
  set y1 [expr {[$box yMin] - $keepout_y}]
  set x2 [expr {[$box xMax] + $keepout_x}]
  set y2 [expr {[$box yMax] + $keepout_y}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend intruders [$inst getName]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set cut [$row getBBox]
    if {[$cut xMax] > [$box xMin] && [$cut xMin] < [$box xMax] && [$cut yMax] > [$box yMin] && [$cut yMin] < [$box yMax]} {
      incr rows
    }
  }
  verdict [expr {[llength $intruders] == 0 && $rows == 0}] "bank keep-out" \
    [format "%s: %d cells within %.2f x %.2f um, %d rows over the bank%s" [$bank getName] \
      [llength $intruders] [dict get $target keepout_x] [dict get $target keepout_y] $rows \
      [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]
}

# Check that every signal port lies on its edge
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  set on_edge [expr {[llength $boxes] > 0}]
  foreach box $boxes {
    switch [dict get $target port_edge] {
      north { set touches [expr {[$box yMax] >= [$die yMax]}] }
      south { set touches [expr {[$box yMin] <= [$die yMin]}] }
      east  { set touches [expr {[$box xMax] >= [$die xMax]}] }
      west  { set touches [expr {[$box xMin] <= [$die xMin]}] }
    }
    if {!$touches} { set on_edge 0 }
  }
  if {!$on_edge} { lappend misplaced [$bterm getName] }
}
verdict [expr {$ports > 0 && [llength $misplaced] == 0}] "port edge" \
  "[expr {$ports - [llength $misplaced]}] of $ports signal ports on the [dict get $target port_edge] edge[expr {[llength $misplaced] ? ", off it: [lrange $misplaced 0 9]" : ""}]"

# Check the flow's routing layers
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set signal_top [lindex [split [$settings eval {set signal_layers}] -] end]
verdict [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level}] "signal layers" \
  "[$settings eval {set signal_layers}], top layer [dict get $target top_layer]"
set clock_layers [$settings eval {set clock_trunk_layers}]
verdict [expr {$clock_layers eq [dict get $target clock_layers]}] "clock trunk layers" \
  "$clock_layers, [dict get $target clock_layers] expected"

# Check that no port or strap lies above the top layer
set high_shapes [dict create]
proc note_layer {layer what} {
  if {$layer eq "NULL" || $layer eq ""} return
  if {[$layer getRoutingLevel] > $::top_level} { dict lappend ::high_shapes [$layer getName] $what }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { note_layer [$box getTechLayer] "pin [$bterm getName]" }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { note_layer [$wire getTechLayer] "strap of [$net getName]" }
    }
  }
}
set high_count 0
dict for {layer shapes} $high_shapes { incr high_count [llength $shapes] }
verdict [expr {$high_count == 0}] "layer use" \
  "$high_count shapes above [dict get $target top_layer][expr {$high_count ? ", on [dict keys $high_shapes]" : ""}]"

# Check that every flop is a scan flop
# Reset synchronizers assert asynchronously, which no scan flop of the kit can, so they stay off the chains.
# Spare flops stay off the chains too, because an ECO must be able to use one without restitching a chain.
set flops [all_registers -cells -edge_triggered]
set scan_flops {}
set unscanned {}
set exempt {}
set spare_flops {}
foreach cell $flops {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
    continue
  }
  if {[string match "[dict get $target spare_prefix]*" [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set allowed 0
  foreach pattern [dict get $target unscanned] {
    if {[string match $pattern [$inst getName]]} { set allowed 1 }
  }
  if {$allowed} { lappend exempt [$inst getName] } else { lappend unscanned [$inst getName] }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $unscanned] == 0}] "scan flops" \
  "[llength $scan_flops] of [llength $flops] flops, [llength $exempt] reset synchronizer and [llength $spare_flops] spare flops exempt[expr {[llength $unscanned] ? ", plain flops without an exemption: [lrange $unscanned 0 9]" : ""}]"

# Check that every spare flop has its clock pin tied
# A spare flop takes no clock from the tree until an ECO uses it, so its clock net is driven by a
# tie cell.
set clocked {}
foreach inst $spare_flops {
  set tied 0
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {!$tied} { lappend clocked [$inst getName] }
}
verdict [expr {[llength $spare_flops] == [dict get $target spare_flops] && [llength $clocked] == 0}] "spare flops" \
  "[llength $spare_flops] flops named [dict get $target spare_prefix]*, [dict get $target spare_flops] expected, [expr {[llength $spare_flops] - [llength $clocked]}] with the clock pin tied[expr {[llength $clocked] ? ", clocked: [lrange $clocked 0 9]" : ""}]"

# Find the next chain members from one net
# Buffers and inverters that repair put on a chain net are followed. A flop output also feeds
# functional logic and ports, so only scan inputs and scan output ports count as chain members.
set buffer_masters [dict create]
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater 0
    if {$cell ne ""} {
      set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    dict set ::buffer_masters $name $repeater
  }
  return [dict get $::buffer_masters $name]
}
proc chain_loads {net out_pattern} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $out_pattern [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Walk each chain from its input port to its output port
set chained [dict create]
set chain_members [dict create]
for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
  dict set chain_members $chain {}
  set in_name "[dict get $target scan_in]\[$chain\]"
  set out_name "[dict get $target scan_out]\[$chain\]"
  set bterm [$block findBTerm $in_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "scan chain $chain" "$in_name is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set problem ""
  while {1} {
    set next [chain_loads $net [dict get $target scan_out]\\\[*]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after $length flops[expr {[llength $next] ? ": [lmap entry $next {lindex $entry 0}]" : ""}]"
      break
    }
    lassign [lindex $next 0] kind member
    if {$kind eq "port"} {
      if {$member ne $out_name} { set problem "reaches $member instead of $out_name" }
      break
    }
    if {[dict exists $chained [$member getName]]} {
      set problem "enters [$member getName] a second time"
      break
    }
    dict set chained [$member getName] $chain
    dict lappend chain_members $chain $member
    incr length
    set output [$member findITerm QN]
    if {$output eq "NULL"} { set output [$member findITerm Q] }
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} {
      set problem "[$member getName] drives nothing"
      break
    }
  }
  verdict [expr {$problem eq "" && $length > 0}] "scan chain $chain" \
    "$in_name to $out_name through $length scan flops[expr {$problem ne "" ? ", $problem" : ""}]"
}
set loose [expr {[llength $scan_flops] - [dict size $chained]}]
verdict [expr {$loose == 0}] "chain coverage" "[dict size $chained] of [llength $scan_flops] scan flops on the chains"

# Find the clock gate group of a flop
# The clock pin is traced back through the tree's buffers and inverters to the first clock gate,
# whose instance names the group, or to a clock port, whose ungated branch is a group of its own.
# Any other driver, a loop or a net with no single driver leaves the flop without a group.
set net_groups [dict create]
proc gate_group {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  set visited {}
  set group ""
  while {$net ne "NULL" && $net ne ""} {
    set name [$net getName]
    if {[dict exists $::net_groups $name]} {
      set group [dict get $::net_groups $name]
      break
    }
    if {$name in $visited} break
    lappend visited $name
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port [$bterm getName]] }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { lappend drivers [list pin $pin] }
    }
    if {[llength $drivers] != 1} break
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      set group "ungated:$driver"
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICGx*_ASAP7_75t_* [$master getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
      set group [$source getName]
      break
    }
    if {![is_repeater $master]} break
    set net NULL
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  foreach name $visited { dict set ::net_groups $name $group }
  return $group
}

# Check that every gate group forms one run in each chain
# A link joins two consecutive flops of different groups. Chains ordered by group have as many
# links as groups less one, and over the level at most the level's groups less one, since the
# four chains are cut from one sequence. Their lengths differ by at most chain_balance flops.
puts "floorplan: tracing the clock pins of [dict size $chained] chained flops to their gate groups"
set level_groups [dict create]
set level_links 0
set lengths {}
set listing {}
dict for {chain members} $chain_members {
  set runs {}
  set untraced {}
  set position 0
  foreach member $members {
    set group [gate_group $member]
    if {$group eq ""} {
      lappend untraced [$member getName]
      set group untraced
    }
    lappend listing [join [list $chain $position [$member getName] $group] "\t"]
    incr position
    dict set level_groups $group 1
    if {[llength $runs] && [lindex $runs end 0] eq $group} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $group 1]
    }
  }
  set group_flops [dict create]
  set group_runs [dict create]
  foreach run $runs {
    lassign $run group count
    dict incr group_flops $group $count
    dict incr group_runs $group
  }
  set split {}
  dict for {group count} $group_runs {
    if {$count > 1} { lappend split $group }
  }
  set links [expr {max(0, [llength $runs] - 1)}]
  incr level_links $links
  lappend lengths [llength $members]
  puts "floorplan: chain $chain: [llength $members] flops, [dict size $group_flops] groups, $links links between groups"
  puts "floorplan: chain $chain groups: [join [lmap group [dict keys $group_flops] {
    format "%s (%d flops%s)" $group [dict get $group_flops $group] \
      [expr {[dict get $group_runs $group] > 1 ? " in [dict get $group_runs $group] runs" : ""}]
  }] {, }]"
  verdict [expr {[llength $members] > 0 && [llength $split] == 0 && [llength $untraced] == 0}] "scan groups" \
    [format "chain %d: %d groups in %d runs, %d links between groups, %d groups in more than one run%s%s" \
      $chain [dict size $group_flops] [llength $runs] $links [llength $split] \
      [expr {[llength $split] ? " ([join [lrange $split 0 4] {, }])" : ""}] \
      [expr {[llength $untraced] ? ", [llength $untraced] flops without a group, first [lindex $untraced 0]" : ""}]]
}
set level_bound [expr {[dict size $level_groups] - 1}]
verdict [expr {[dict size $level_groups] > 0 && $level_links <= $level_bound}] "scan groups" \
  "$level_links links between groups in [dict size $chain_members] chains, at most $level_bound ([dict size $level_groups] groups)"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest 0
}
verdict [expr {$longest > 0 && $longest - $shortest <= [dict get $target chain_balance]}] "scan groups" \
  "chain lengths $shortest to $longest flops, at most [dict get $target chain_balance] apart"

# Write each chain's flops with their groups when asked
if {[info exists ::env(FLOORPLAN_CHAIN_LIST)] && $::env(FLOORPLAN_CHAIN_LIST) ne ""} {
  set channel [open $::env(FLOORPLAN_CHAIN_LIST) w]
  puts $channel [join $listing "\n"]
  close $channel
  puts "floorplan: chain listing in $::env(FLOORPLAN_CHAIN_LIST)"
}

# Report the result
puts "floorplan: $passed checks passed, $failed failed"
if {$failed} { exit 1 }
exit 0
