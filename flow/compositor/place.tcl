# Compositor placement

source flow/compositor/setup.tcl
open_stage [file join $block_dir 1_floorplan.odb]

# Place globally for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
save_stage [file join $block_dir 2_1_global_place.odb]

# Stitch the top's own chains by location
# Chains 0 to 3 run through the partitions as the netlist connects them. Chain 4 takes every
# core-clock flop of the top and chain 5 every APB-clock flop.
foreach {chain clock} {4 clk 5 pclk} {
  set walk [lindex [order_scan_flops [scan_flops_of_clock $clock] 1 10.0] 0]
  set walk [clear_chain_end $walk $sync_first_stages]
  stitch_scan_chains [list $walk] [list "scan_in\[$chain\]"] [list "scan_out\[$chain\]"]
}
if {[report_unchained_flops]} { error "place: scan flops left outside the chains" }
save_stage [file join $block_dir 2_2_scan_stitch.odb]

# Buffer the ports
# Sign-off asks for a buffer between every switching port and the logic behind it.
buffer_ports

# Keep each port's net to its buffer
# Setup repair may otherwise split a port's net and leave a gate on the port itself, as it did to
# rst_n once scan_en was timed. The clock nets are left to the tree builder.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
  $net setDoNotTouch 1
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Add the spare cells
# They are seeded before legalization, so that they are placed with every other cell.
place_spare_cells {*}$spare_grid $spare_spots

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose

# Connect the supplies of the scan flops and repair buffers, then stop on a broken design
global_connect
check_stage_integrity

estimate_parasitics -placement
report_stage 2_place
save_stage [file join $block_dir 2_place.odb]
write_def [file join $block_dir 2_place.def]
