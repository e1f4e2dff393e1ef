# Plane decoder placement

source flow/plane_decoder/setup.tcl
open_stage [file join $block_dir 1_floorplan.odb]

# Place globally for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
save_stage [file join $block_dir 2_1_global_place.odb]

# Stitch four chains by location
# Each chain takes a quarter of the flops, in its own vertical slice.
set flops [scan_flops_of_clock clk]
set walks [order_scan_flops $flops $scan_chains 10.0]
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
stitch_scan_chains $walks $chain_inputs $chain_outputs
save_stage [file join $block_dir 2_2_scan_stitch.odb]

# Buffer the ports
# Sign-off asks for a buffer between every switching port and the logic behind it.
buffer_ports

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
