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
