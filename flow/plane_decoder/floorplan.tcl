# Plane decoder floorplan

source flow/plane_decoder/setup.tcl
open_netlist

# Size the outline in whole sites and rows
# 2,834 sites by 752 rows is 153.036 x 203.04 um. The first placement of the partition at
# 150 x 194 um took 54% with taps and banks, so the outline is 7% larger, which leaves room for
# the clock tree and repair to end near 52%. The core fills the die, so the supply straps and
# pins reach the edges that the top abuts.
set width [expr {2834 * 0.054}]
set height [expr {752 * 0.270}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source [kit_file openRoad make_tracks.tcl]
apply_routing_rules

# Place the eight line banks
# Four columns of two banks stand along the south edge, two columns against each side wall. The
# banks' pins are on their west edge, so the west columns are mirrored: the outer bank of each side
# faces a 12 um channel between the columns, and the inner bank faces the scheduler and reader
# in the middle. Banks are taken in name order, buffer 0 to the west and buffer 1 to the east.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} { error "floorplan: expected 8 line banks, found [llength $banks]" }
set bank_width 16.72
set bank_height 84.0
set channel 12.0

# Keep the stacked banks apart
# A bank's lowest pin lies 48 nm above its edge, too near the obstruction of a bank abutting below
# for the router to reach it. A gap of ten M4 tracks keeps the pins on their tracks.
set bank_gap 0.48
set columns [list \
  [list 0.0 MY] \
  [list [expr {$bank_width + $channel}] MY] \
  [list [expr {$width - 2 * $bank_width - $channel}] R0] \
  [list [expr {$width - $bank_width}] R0]]
set slot 0
foreach column $columns {
  lassign $column x orientation
  foreach y [list 0.0 [expr {$bank_height + $bank_gap}]] {
    set bank [lindex $banks $slot]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
    incr slot
  }
}
foreach bank $banks { $bank setPlacementStatus FIRM }

# Limit cell density in the pin channels
# Each channel takes the pins of two banks, 534 signals, and half its area stays free for them.
# The blockage stops short of the row ends, where the end caps stand.
set channel_top [expr {2 * $bank_height + $bank_gap}]
set inset 2.0
foreach x [list $bank_width [expr {$width - $bank_width - $channel}]] {
  create_blockage -max_density 50 \
    -region [list [expr {$x + $inset}] 0 [expr {$x + $channel - $inset}] $channel_top]
}

# Cut rows around the banks and insert taps
# Taps 25 um apart in each row keep every cell within the kit's 30 um of a tap, and each row
# piece beside a bank starts and ends with one.
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/plane_decoder/pdn.tcl

# Place the ports on the north edge
# The clock enters at the middle of the edge, and scan_en beside it, so that the scan enable tree
# reaches both sides of the block from its middle. Configuration, requests, status and test take the
# west third, the 128-bit feed the middle third above the unpacker, and the pixel port the east third.
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$width / 2 - 4}] $height] -force_to_die_boundary
set third [expr {$width / 3}]
set west_ports [get_ports {rst_n test_mode scan_in* scan_out* cfg_* frame_start req_* stat_*}]
set middle_ports [get_ports {feed_*}]
set east_ports [get_ports {pix_*}]
set_io_pin_constraint -pin_names $west_ports -region top:2-[expr {$third - 1}]
set_io_pin_constraint -pin_names $middle_ports -region top:[expr {$third + 1}]-[expr {2 * $third - 1}]
set_io_pin_constraint -pin_names $east_ports -region top:[expr {2 * $third + 1}]-[expr {$width - 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage [file join $block_dir 1_1_outline.odb]

# Replace flops by scan flops
swap_scan_flops scan_en

report_design_area
save_stage [file join $block_dir 1_floorplan.odb]
