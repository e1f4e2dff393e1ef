# Session set-up

# Read the constraints with the scan enable and chain inputs free
# The functional constraints hold scan_en at 0, which hides its buffer tree's slew from repair.
# Layout sessions lift that case, so that repair sees the tree and shift paths get hold repair.
# scan_en then takes the level's budget against each clock that it reaches, so that setup repair
# builds its tree for the shift mode's bound rather than for slew alone.
# Reading the constraints again keeps the delays that an earlier read set, and a session reads
# them once before it knows the tree, when the delays count from the ideal clock edge. The first
# clock's scan_en delays therefore replace all earlier ones, and only a further clock's are added.
# Added to the stale ones, the minimum still counted from the ideal edge, which showed scan_en about
# 200 ps early at every scan-enable pin and made hold repair pad its tree.
# Chain inputs that the functional constraints tie get the shift mode's delay of 0 from the mean
# arrival of their clock, so that their ports get buffers and their hold is repaired. Inputs with a
# hold margin of their own get a minimum delay that much below 0.
proc read_constraints {} {
  read_sdc $::sdc_file
  set enable [get_ports -quiet scan_en]
  if {[llength $enable]} { unset_case_analysis $enable }
  set add {}
  foreach {clock delay} $::scan_enable_delays {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -min 0 {*}$add $enable
    set_input_delay {*}$reference -max $delay {*}$add $enable
    set add -add_delay
  }
  foreach {clock names} $::tied_chain_inputs {
    set inputs [get_ports $names]
    unset_case_analysis $inputs
    set_input_delay {*}[at_mean_arrival $clock] 0 $inputs
  }
  foreach {clock names margin} $::port_hold_margins {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $names]
  }
}

# Apply constraints, wire values and padding
# Placement padding and routing layers live in the session, not the database, so every stage
# applies them again.
proc apply_session_settings {} {
  read_constraints
  set_kit_wire_rc
  set_layout_dont_use
  pad_dense_cells
}

# Set signal and clock trunk layers once the tracks exist
proc apply_routing_rules {} {
  set_routing_layers -signal $::signal_layers
  set_clock_trunk_layers {*}$::clock_trunk_layers
}

# Open the synthesized netlist
proc open_netlist {} {
  read_cell_views
  foreach lef $::macro_lefs { read_lef $lef }
  read_timing_views $::corners $::macro_libs
  read_verilog $::netlist
  link_design $::block
  apply_session_settings
}

# Open a stage database
proc open_stage {path} {
  read_db $path
  read_timing_views $::corners $::macro_libs
  apply_session_settings
  apply_routing_rules
}

# Find the macro instances of one master, sorted by name
proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}
