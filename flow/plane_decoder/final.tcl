# Plane decoder final files

source flow/plane_decoder/setup.tcl
set corners $timing_corners
open_stage [file join $block_dir 4_eco.odb]
# Time in the functional mode as written
# The written constraints keep scan_en at 0, as the functional constraints state.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the layout before extraction
# Extraction drops the router's patches from the database, so the DEF and database come first.
save_stage [file join $block_dir 5_final.odb]
write_final_files $block_dir $filler_masters

# Time on extracted wires
time_extracted_wires [file join $block_dir final.spef]
report_stage 5_final
report_clock_tree clk
