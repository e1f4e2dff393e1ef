# Compositor floorplan

source flow/compositor/setup.tcl
open_netlist

# Size the outline from the partitions
# Four partitions in a row with three 11.556 um channels fill 646.812 um (11,978 sites). A
# partition pitch of 381 x 0.432 um keeps their pins on the top's M5 tracks. The band above them
# is 222 rows (59.94 um), for 262.98 um in all, 2.46:1.
set partitions [macros_of plane_decoder]
if {[llength $partitions] != 4} { error "floorplan: expected 4 partitions, found [llength $partitions]" }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set partition_pitch [expr {381 * 0.432}]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > 12.0 || $channel < 0} { error "floorplan: partition channel of $channel um" }
set width [expr {11978 * 0.054}]
set height [expr {$partition_height + 222 * 0.270}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source [kit_file openRoad make_tracks.tcl]
apply_routing_rules

# Reserve the M7 bands
reserve_m7_bands $m7_band_tracks $m7_period_tracks $m7_first_band_track

# Place the partitions along the south edge
# They are taken in name order from west to east, pins facing north.
set x 0.0
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x 0.0] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  set x [expr {$x + $partition_pitch}]
}

# Keep rows out of the partition row
# Cells belong in the band, and the channels carry no logic because every partition pin faces north.
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] < round($partition_height * $dbu)} { odb::dbRow_destroy $row }
}

# Place the return buffer in the middle of the band
# Two mirrored pairs of register files face their pins across a shared 10 um channel each, so the
# group is about 53.5 um wide. It sits centred under the AXI pins, and its height is on the M4 pin grid.
set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 4} { error "floorplan: expected 4 return-buffer macros, found [llength $regfiles]" }
set regfile_width 8.36
set regfile_height 33.6
set regfile_channel 10.0
set regfile_pin_width 0.024
set group_width [expr {4 * $regfile_width + 2 * $regfile_channel}]
set group_x [expr {$width / 2 - $group_width / 2}]
set band_height [expr {$height - $partition_height}]
set group_y [expr {0.048 * round(($partition_height + ($band_height - $regfile_height) / 2) / 0.048)}]

# Align the pin columns with the routing tracks
# A pin column within a few nm of an M5 track draws the router's vias onto the pins, which then
# break the spacing of the macro's own supply stripes beside them. The inner pair, abutted back to
# back, moves as one to put its columns 20 and 28 nm from the nearest M5 track. Each outer macro
# then stands a whole number of 0.144 um periods (four M3 and three M5 pitches) from the inner
# macro of its orientation, so that it meets every track as that one does.
set m5_pitch 0.048
set m5_offset 0.012
set track_period 0.144
set inner_x [expr {$group_x + $regfile_width + $regfile_channel}]
set shift [expr {0.028 - fmod($inner_x + $regfile_pin_width / 2 - $m5_offset, $m5_pitch)}]
if {$shift > $m5_pitch / 2} { set shift [expr {$shift - $m5_pitch}] }
if {$shift <= -$m5_pitch / 2} { set shift [expr {$shift + $m5_pitch}] }
set inner_x [expr {round(($inner_x + $shift) * 1000) / 1000.0}]
set mirrored_x [expr {$inner_x + $regfile_width}]
set outer_mirrored_x [expr {$mirrored_x - $track_period * round(($mirrored_x - $group_x) / $track_period)}]
set outer_x [expr {$inner_x + $track_period * round(($group_x + $group_width - $regfile_width - $inner_x) / $track_period)}]
set locations [list \
  [list $outer_mirrored_x MY] \
  [list $inner_x R0] \
  [list $mirrored_x MY] \
  [list $outer_x R0]]
foreach regfile $regfiles location $locations {
  lassign $location x orientation
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$regfile getName] -location [list $x $group_y] -orientation $orientation
  $regfile setPlacementStatus FIRM
}

# Cut rows around the macros and insert taps
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/compositor/pdn.tcl

# Place the ports
# AXI and the core reset take the middle of the north edge over the return buffer, with the clock
# at its centre. The pixel stream leaves on the east edge and APB, pclk and test enter on the west,
# both within the band above the partitions. scan_en enters beside the clock, so that its tree
# reaches the four partitions and both edges of the band in about half the die's width.
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$width / 2 - 4}] $height] -force_to_die_boundary
set band_bottom [expr {ceil($partition_height) + 2}]
set band_top [expr {floor($height) - 2}]
set_io_pin_constraint -pin_names [get_ports {m_axi_* rst_n}] \
  -region top:[expr {$width / 2 - 110}]-[expr {$width / 2 + 110}]
set_io_pin_constraint -pin_names [get_ports {pix_*}] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn scan_in* scan_out* test_mode}] -region left:$band_bottom-$band_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage [file join $block_dir 1_1_outline.odb]

# Replace flops by scan flops
# The reset synchronizers have asynchronous flops and stay out of the chains.
swap_scan_flops scan_en

report_design_area
save_stage [file join $block_dir 1_floorplan.odb]
