# Compositor power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and straps for the band
# M5 and M6 straps join the band's rails. M7 straps stand only in the free part of each band
# period: 32 free tracks (2.048 um) hold one VDD and one VSS strap, every fourth period. The pair
# starts 0.2 um into the free tracks behind the first band.
set m7_period [expr {$m7_period_tracks * 0.064}]
set m7_strap_offset [expr {($m7_first_band_track + $m7_band_tracks) * 0.064 + 0.2}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.456 -pitch [expr {4 * $m7_period}] -offset $m7_strap_offset

# Build the M8 and M9 mesh
# M9 carries the bumps, one rail every 25 um so that each rail's bumps lie 50 um apart. The straps
# lie under the bump columns, VDD centred on x = 25 + 50i um and VSS on x = 50 + 50i um. Straps of
# M8 and M9 may be 2 um wide at most, so a dense M8 mesh takes a bump's current off its M9 strap
# within 3 um. With M8 every 20 um the M9 straps carried it far enough to drop over 5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 25.0 -starts_with POWER

# Join the layers
# Cut pitches on V6 and V8 follow the kit's via spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 pins
define_pdn_grid -name partitions -voltage_domains Core -macro -cells plane_decoder
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Feed the return-buffer macros from M5 straps
define_pdn_grid -name return_buffer -voltage_domains Core -macro -cells fakeregfile_128x64 -grid_over_pg_pins
add_pdn_stripe -grid return_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_connect -grid return_buffer -layers {M4 M5}
add_pdn_connect -grid return_buffer -layers {M5 M6}

pdngen

# Make the M9 straps the supply pins
pin_supply_straps M9
