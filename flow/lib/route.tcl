# Routed design helpers

# Count the violations in a router report
proc count_route_violations {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Extract the routed wires and time with them
# The timer reads the extracted values back from SPEF, at every corner of the session.
proc time_extracted_wires {spef} {
  extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  puts "flow: timing on extracted wires from $spef"
}

# Write the DEF, netlist and constraints of a finished block
# Signoff reads the DEF, and the netlist leaves out the fillers, which have no function.
proc write_final_files {folder fillers} {
  write_def [file join $folder final.def]
  write_verilog -remove_cells $fillers [file join $folder final.v]
  write_sdc [file join $folder final.sdc]
  puts "flow: wrote final.def, final.v and final.sdc in $folder"
}

# Note the master of every placed standard cell
proc placed_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Legalize only the cells that a repair added or resized
# The others are locked around legalization, so that their wires stay where the router left them.
proc legalize_changed_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "flow: [expr {[dict size $before] - [llength $locked]}] changed or new cells to legalize"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Route again the clock trunk nets that leave their layers
# The router can change a trunk's M6 track through a short M5 jog that touches no pin, which the trunk
# rule counts as a miss although the router reports the net within its layers. Routed again alone,
# such a net took its jog on M7. The project's trunk report finds the nets in a DEF of the stage.
proc reroute_trunk_misses {folder trunk_layers stub_limit rounds} {
  set lefs [list [kit_file lef asap7_tech_1x_201209.lef]]
  foreach flavour {L R SL} { lappend lefs [kit_file lef asap7sc7p5t_28_${flavour}_1x_220121a.lef] }
  lappend lefs {*}$::macro_lefs
  set def [file join $folder reports trunk_check.def]
  set list [file join $folder reports trunk_misses.txt]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    write_def $def
    exec python3 -B scripts/clock_trunk_report.py --def $def --lef {*}$lefs --sdc $::sdc_file \
      --trunk-layers {*}$trunk_layers --stub-limit-um $stub_limit --database $def --commit "layout stage" \
      --report [file join $folder reports trunk_check.rpt] --missed-nets $list >@ stdout 2>@ stderr
    file delete $def
    set handle [open $list]
    set names [split [string trim [read $handle]]]
    close $handle
    if {![llength $names]} {
      puts "flow: no clock trunk net leaves $trunk_layers after round [expr {$round - 1}]"
      return
    }

    # Destroy the missed nets' wires and route them again
    global_route -start_incremental
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $folder reports trunk_reroute_drc.rpt] -droute_end_iter 64 -verbose 1
    puts "flow: round $round routed [llength $names] clock trunk nets again ([join $names {, }]), \
      [count_route_violations [file join $folder reports trunk_reroute_drc.rpt]] routing violations"
  }
  puts "flow: $rounds rounds of trunk rerouting done, the last one unchecked here"
}
