# Compositor power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and straps for the band
# M5 and M6 straps join the band's rails. M7 straps stand only in the free part of each band
# period: its 32 free tracks (2.048 um) hold one VSS and one VDD strap. The grid generator takes
# the offset as the centre of the first strap and drops a strap that reaches into a band, so the
# pair, 1.544 um wide, is centred in the free tracks with 0.27 um to either band. The straps stand
# in every period, because the sign-off solver draws a partition's current at the middle of each
# of its M6 supply pins, and with straps in every fourth period that current ran up to 7 um along
# the pin. The top's signals used under 2% of the M7 tracks before.
set m7_period [expr {$m7_period_tracks * 0.064}]
set m7_strap_offset [expr {($m7_first_band_track + $m7_band_tracks) * 0.064 + 0.508}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.456 -pitch $m7_period -offset $m7_strap_offset

# Build the M8 and M9 mesh
# M9 carries the bumps, each rail's bumps 50 um apart, VDD on x = 25 + 50i um and VSS on
# x = 50 + 50i um. Straps of M8 and M9 may be 2 um wide at most, so the mesh is dense instead:
# M9 straps 1.9 um wide alternate every 5 um, which puts a VDD strap under every VDD bump and a
# VSS strap under every VSS bump, and M8 runs every 6 um. The band above the top bump row draws
# its current up to 35 um along M9 and M7.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 3.1 -pitch 10.0 -offset 5.0 -starts_with POWER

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
