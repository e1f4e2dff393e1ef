run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
plane_decoder_bank_clocks_leaf,2026-12-20,8388014,plane_decoder,cts,44.7,0,10.0,,,4818,banks on the nearest leaf net: bank 289 ps late at SS; 1417 hold buffers
plane_decoder_bank_clocks_stage1,2026-12-20,8388014,plane_decoder,cts,51.6,0,10.0,,,4772,own buffer per bank fed above its leaf buffer: bank 236 ps; 1007 hold buffers
plane_decoder_bank_clocks_stage2,2026-12-20,8388014,plane_decoder,cts,36.0,0,10.0,,,4765,own buffer per bank fed two stages above the leaves: bank 165 ps; 944 hold buffers
plane_decoder_bank_gap_abutted,2026-12-20,8388014,plane_decoder,route,65.3,0,10.1,0,4,4800,stacked banks abutting: 4 M4 spacing markers at y = 84.00 um (slack on global routes)
plane_decoder_bank_gap,2026-12-20,349befa,plane_decoder,route,76.6,0,6.1,0,0,4772,banks 0.48 um apart: route clean (slack on extracted wires)
plane_decoder_electrical_1,2026-12-20,349befa,plane_decoder,signoff timing,74.7,0,12.1,0,0,4864,sign-off: scan_en slew 0.365 ns at 11 SE pins and 8 ports without a buffer
plane_decoder_electrical_3,2026-12-20,3ae5829,plane_decoder,signoff timing,87.2,0,5.1,0,0,4783,port buffers and scan_en free in layout sessions: slack electrical clocks pass
compositor_partition_pins,2026-12-20,3ae5829,compositor,route,29.8,0,10.0,0,3119,5022,partition abstract obstructions 23 nm past the outline cover the pins (slack on global routes)
compositor_partition_pins_clipped,2026-12-20,3ae5829,compositor,route,83.2,0,10.0,0,328,5087,obstructions clipped; markers left at the g_macro[3] pin column
compositor_regfile_tracks_midway,2026-12-20,3ae5829,compositor,route,63.0,0,10.0,0,6,5008,pin columns midway between M5 tracks; inner pair 8 nm apart
compositor_regfile_tracks_pair,2026-12-20,3ae5829,compositor,route,96.5,0,10.0,0,6,5098,inner pair moved as one; two g_macro[3] pins short to its M4 supply stripe
compositor_regfile_tracks,2026-12-20,3ae5829,compositor,route,104.7,0,9.2,0,0,5174,outer macros on the inner pair's track period: route clean (slack on extracted wires)
compositor_chain_inputs_tied,2026-12-20,3ae5829,compositor,signoff timing,108.4,0,-8.7,0,0,5174,sign-off: scan_in[0-3] without port buffers; shift hold -8.7 ps at FF into u_plane0
compositor_chain_inputs,2026-12-20,cf53a3d,compositor,signoff timing,45.1,0,8.9,0,0,5080,chain inputs timed as in shift in layout sessions: slack electrical clocks pass
plane_decoder_signoff_1,2026-12-20,3ae5829,plane_decoder,signoff,87.2,0,5.1,0,0,4783,whole run: every check passed but record (no row in runs/signoff.csv)
plane_decoder_signoff_2,2026-12-20,cf53a3d,plane_decoder,signoff,77.1,0,7.4,0,0,4782,whole run with --record: SIGNOFF PASS; IR drop 0.46%
plane_decoder_signoff_3,2026-12-20,c1eb04f,plane_decoder,signoff,77.8,0,7.9,0,0,4835,whole run with --record on the new RTL: SIGNOFF PASS; IR drop 0.58%
compositor_signoff_1,2026-12-20,ca980db,compositor,signoff,,,,0,,5080,whole run stopped in DRC; crossings rtl gatesim fail; ir error: bumps on no M9 strap
plane_decoder_lanes_2,2026-12-20,c1eb04f,plane_decoder,synthesis,-52.3,-9179.9,,,,14733,"LANES 2: 24299 cells (synthesis estimate, before repair)"
plane_decoder_lanes_4,2026-12-20,c1eb04f,plane_decoder,synthesis,-83.9,-2529.8,,,,14953,"LANES 4: 26371 cells; chosen, nearer 26000"
compositor_round2,2026-12-20,317532d,compositor,route,69.0,0,8.2,0,0,,trunk nets on M6-M7; a third of M7 reserved; M8 every 6 um; crossings still fail (reset)
compositor_grid_under_bumps,2026-12-20,c1eb04f,compositor,signoff ir,,,,0,0,,M9 under the bumps; M8 every 6 um; M7 VSS restored: IR 2.55% VDD 3.13% VSS
compositor_grid_m9_dense,2026-12-20,317532d,compositor,signoff ir,,,,0,0,,M9 alternating every 5 um: IR 2.38% VDD 2.85% VSS
compositor_grid_m7_every_period,2026-12-20,c14c075,compositor,signoff ir,27.6,0,8.5,0,0,4787,M7 pair in every band period; M8 and M9 1.9 um: IR 1.44% VDD 1.65% VSS
compositor_signoff_2,2026-12-20,c14c075,compositor,signoff,33.2,0,8.3,0,0,4799,whole run: 26 passed; drc clean on 351 windows; levels failed (partition report wiped); crossings open
compositor_reset_bypass,2026-12-21,28091e3,compositor,route,28.1,0,8.1,0,0,4939,reset bypass from kit cells: sign-off crossings 6 of 6 items pass
plane_decoder_signoff_4,2026-12-21,c8a157d,plane_decoder,signoff,77.8,0,7.9,0,0,4835,whole run on the reset bypass RTL: SIGNOFF PASS; record 21 of 21
compositor_signoff_3,2026-12-21,c8a157d,compositor,signoff,50.4,0,7.5,0,0,4951,whole run with --record: SIGNOFF PASS; IR 1.45% VDD 1.67% VSS
plane_decoder_signoff_5,2026-12-21,edb5384,plane_decoder,signoff,77.8,0,7.9,0,0,4835,whole run with the test-mode bench case: SIGNOFF PASS; branches 208 of 208
compositor_signoff_4,2026-12-21,edb5384,compositor,signoff,50.4,0,7.5,0,0,4951,whole run started with the partition's: levels failed (partition report absent at start); power 45.9 mW without the partitions
compositor_signoff_5,2026-12-21,edb5384,compositor,signoff,50.4,0,7.5,0,0,4951,"whole run alone after the partition's, with --record: SIGNOFF PASS; mutants 27/30 and 19/20; branches 453 of 453"
compositor_unit_cells,2026-12-21,c4d117e,compositor,synthesis,-86.0,-2230.2,,,,68091,every module kept and optimised across: 21409 cells and 7276 registers as the flat netlist; split by unit in the specification
plane_decoder_closure,2026-12-21,786ef1e,plane_decoder,signoff,77.8,0,7.9,0,0,4835,clean clone and empty build: SIGNOFF PASS with --release; layout 2 min; sign-off 22 min; record 21 of 21
compositor_closure,2026-12-21,786ef1e,compositor,signoff,50.4,0,7.5,0,0,4951,clean clone and empty build: SIGNOFF PASS with --release; layout 4 min; sign-off 58 min; own checks 18 of 18 in 6 min; record 22 of 22
plane_decoder_tag_rebuild,2026-12-21,4d5f816,plane_decoder,signoff,77.8,0,7.9,0,0,4835,clean clone of tag v1.0: SIGNOFF PASS with --release; every figure as the release run's but simulation time; sign-off 22 min
compositor_tag_rebuild,2026-12-21,4d5f816,compositor,signoff,50.4,0,7.5,0,0,4951,clean clone of tag v1.0: SIGNOFF PASS with --release; own checks 18 of 18; every figure as the release run's but simulation time; sign-off 62 min
plane_decoder_release_1_1_record,2026-12-21,917d1c9,plane_decoder,signoff,78.6,0,8.3,0,0,5106,clean clone and empty build: SIGNOFF PASS with --record (27 passed); power 35.92 mW against the goal of 44; mutants 28 of 30 and 20 of 20; sign-off 34 min beside the top's layout
compositor_release_1_1_record,2026-12-21,917d1c9,compositor,signoff,34.9,0,7.7,0,0,5150,clean clone and empty build: SIGNOFF PASS with --record (28 passed); power 172.78 mW against the goal of 210; mutants 26 of 30 and 18 of 20; sign-off 61 min
plane_decoder_idle_1_1,2026-12-21,917d1c9,plane_decoder,power,,,,,,5106,idle configuration: 1.84 mW after the last pixel without macro figures (goal 3.0); power_mw 25.84
compositor_idle_1_1,2026-12-21,917d1c9,compositor,power,,,,,,5150,idle configuration: 2.20 mW of the top's own cells and register files after the last pixel (goal 4.0); power_mw 8.20
plane_decoder_idle_1_0,2026-12-21,786ef1e,plane_decoder,power,,,,,,4835,release 1.0 rebuilt byte for byte and judged by the idle configuration of 917d1c9: 38.87 mW (goal of 1.1 is 3.0)
compositor_idle_1_0,2026-12-21,786ef1e,compositor,power,,,,,,4951,release 1.0 rebuilt byte for byte and judged by the idle configuration of 917d1c9: 35.27 mW (goal of 1.1 is 4.0)
plane_decoder_release_1_1,2026-12-21,2c0d3ae,plane_decoder,signoff,78.6,0,8.3,0,0,5106,clean clone and empty build: SIGNOFF PASS with --release (29 passed); record 21 of 21; layouts as the record run's byte for byte; sign-off 21 min; idle configuration 1.84 mW
compositor_release_1_1,2026-12-21,2c0d3ae,compositor,signoff,34.9,0,7.7,0,0,5150,clean clone and empty build: SIGNOFF PASS with --release (30 passed); record 22 of 22; idle configuration 2.20 mW; own checks 18 of 18; whole run 93 min
compositor_flat_gap,2026-12-21,58ea617,compositor,signoff,34.9,0,,,,,worst setup path of the release 1.1 layouts timed four ways: view or flat partition 23.0 ps with the layout's SPEF and 34.9 ps with sign-off's; the 11.9 ps are the top's extraction (63.1 against 58.0 pF)
mutant_proofs,2026-12-21,df5e91b,plane_decoder,mutants,,,,,,,formal proofs: partition mutants 20 and 26 and top mutant 93 equivalent under checked rules of use (k-induction); top mutant 21 equivalent (equivalence checker); four negative runs fail as they must
view_output_load,2026-12-21,bd967fd,compositor,views,,,,,,,views read at the set load plus the output pin capacitance: every clock-to-output arc within 0.2 ps of the routed database (was up to 14.0 ps kinder at the old reading)
own_checks_head,2026-12-21,d5df90b,compositor,own_checks,,,,,,,own checks 18 passed 0 failed at the head with the stricter view check and the new assertion checks; layouts with the release 1.1 digests
plane_decoder_chain_order,2026-12-21,1619f06,plane_decoder,final,61.6,0,10.67,,0,4818,chains ordered by gate group after the tree with hold buffers and area recovery at a 45 ps setup margin: 742 hold buffers (1.1: 4136); 52.14% utilization; 26 links between groups (1.1: 3419)
compositor_hold_margin_20,2026-12-21,e40d92e,compositor,final,45.6,0,17.46,,0,5228,attempt with a top hold margin of 20 ps for flat hold: 5251 hold buffers inserted after the tree; dropped
compositor_port_hold_margin,2026-12-21,f5c5a6a,compositor,final,84.2,0,10.27,,0,4994,core inputs repaired 15 ps beyond the hold margin: flat hold at FF from -1.9 to +10.3 ps; flat setup +69.4 ps
compositor_trunk_m7,2026-12-21,a2cccf9,compositor,final,88.4,0,8.54,,0,4961,signals off M7: all 192 clock trunk nets on M6-M7 (24 to 29 of 175 had left them with signals on M7)
plane_decoder_bank_offset,2026-12-21,a2cccf9,plane_decoder,cts,48.3,0,10.28,,,4875,attempt at 2 threads: bank clock pins 50 ps early by a sink latency; 322 hold buffers after the tree (464) but tree latency 35 to 60 ps later at SS and 73 um2 more cells; not kept
plane_decoder_record_1_2,2026-12-21,ab52dac,plane_decoder,signoff,65.8,0,10.6,0,0,4818,record run: SIGNOFF PASS (27 passed) with 35.83 mW and 52.14% utilization; the same DEF as at f4dcd7a
compositor_record_1_2,2026-12-21,ab52dac,compositor,signoff,84.3,0,9.7,0,0,4969,record run: 27 passed and levels failed for want of a partition run on the same GDS; power levels and goals again after one: 172.54 mW
ci_trial_f418b2d,2026-12-21,f418b2d,plane_decoder,ci,,,,,,,fresh clone and empty HOME: 20 passed 0 failed in 2021 s with CI_CORES=7 beside a sign-off run
plane_decoder_release_1_2,2026-12-22,e390c75,plane_decoder,signoff,65.8,0,10.6,0,0,4818,clean clone and empty build: SIGNOFF PASS with --release (29 passed); record 21 of 21; 35.83 mW; idle 1.843 mW; 52.14% utilization; 742 hold buffers
compositor_release_1_2,2026-12-22,e390c75,compositor,signoff,84.3,0,9.7,0,0,4969,clean clone and empty build: SIGNOFF PASS with --release (30 passed); record 22 of 22; 172.54 mW; idle 2.245 mW over the 2.21 mW bound; own checks 20 of 20; 2029 hold buffers; whole run 93 min
ci_trial_a1cf9bd,2026-12-22,a1cf9bd,plane_decoder,ci,,,,,,,fresh clone and empty HOME on all 15 cores: 20 passed 0 failed in 695 s
plane_decoder_spares,2026-12-22,c0615fb,plane_decoder,final,62.58,0,10.50,,,4812,spares only: 16 clusters 160 cells 15.86 um2; 52.1% at the final stage
compositor_spares,2026-12-22,c0615fb,compositor,final,42.96,0,9.76,,,5048,spares only: 14 clusters 140 cells 13.88 um2
plane_decoder_scan_en_600,2026-12-22,9123418,plane_decoder,final,21.49,0,9.38,,,4922,scan_en budget 600 ps in the layout and pin at the north-west: 52.5%; flat scan_en setup -11.1 ps with a 50 ps port budget
plane_decoder_scan_en_550,2026-12-22,521c83a,plane_decoder,final,47.75,0,10.42,,,4915,scan_en pin beside the clock and budget 550 ps: 52.45%; flat scan_en -16.3 ps with 50 ps and +23.7 ps with 10 ps
plane_decoder_recover_38,2026-12-22,521c83a,plane_decoder,final,47.80,0,10.43,,,4915,area recovery at 38 ps in a scratch build at 4 threads: no area recovered; not kept
compositor_port_nets,2026-12-22,bfed591,compositor,final,27.64,0,9.75,,,5016,port nets dont_touch: electrical passes (rst_n had a gate on the port before)
compositor_eco_c13,2026-12-22,fc4bee2,compositor,eco,,,,,0,5016,C13 on 9 spares: 22 nets touched and rerouted; no cell moved; M5 to M9 unchanged; equivalent to the patched synthesis; two runs gave the same DEF
plane_decoder_record_1_3,2026-12-22,0afabf3,plane_decoder,signoff,48.3,0,9.6,0,0,4915,record run: SIGNOFF PASS (28 passed); 35.73 mW
compositor_record_1_3,2026-12-22,0afabf3,compositor,signoff,37.9,0,9.6,0,0,5029,record run with --only (bench size placement exceptions constrained slack power routing); power again after the partition's full run: 171.56 mW
compositor_eco_record_1_3,2026-12-22,0afabf3,compositor,signoff,37.9,0,9.6,0,0,5029,record run of the ECO configuration as the base's: 171.56 mW
plane_decoder_release_1_3,2026-12-22,4e8b6ce,plane_decoder,signoff,48.3,0,9.6,0,0,4915,clean clone and empty build: SIGNOFF PASS with --release (29 passed); 35.73 mW; idle 1.870 mW; 52.45% utilization over the 52.40% bound
compositor_release_1_3,2026-12-22,4e8b6ce,compositor,signoff,37.9,0,9.6,0,0,5029,"clean clone and empty build: base SIGNOFF PASS (30 passed) and ECO configuration SIGNOFF PASS (31 passed, frozen 17 of 17, 0 cells changed, 22 nets rerouted); 171.56 mW; idle 2.095 mW; IR 0.96%; own checks 21 of 21; handoff exit 0; 14:16 to 15:35 UTC"
plane_decoder_scan_en_delays,2026-12-22,374c692,plane_decoder,signoff,31.2,0,8.7,0,0,4898,working build at 8 threads: stale scan_en delays replaced; 52.39% utilization; SIGNOFF PASS but setup under the 40 ps floor (feed_data[8] padded for hold)
plane_decoder_hold_setup_margin,2026-12-22,443a9c9,plane_decoder,signoff,49.8,0,8.7,0,0,4897,working build at 8 threads: hold repair keeps the setup margin; SIGNOFF PASS; 35.68 mW; 52.39% utilization
plane_decoder_release_1_3b,2026-12-22,70a6be1,plane_decoder,signoff,49.8,0,8.7,0,0,4897,clean clone and empty build: SIGNOFF PASS with --release (29 passed); 35.68 mW; idle 1.864 mW; 52.39% utilization
compositor_release_1_3b,2026-12-22,70a6be1,compositor,signoff,50.4,0,9.3,0,0,4965,clean clone and empty build: base and ECO configurations pass every check but record (wire length 350570 um against the first candidate's 359144); 171.99 mW; idle 2.477 mW over the 2.301 mW bound; 1659 hold buffers; own checks 20 of 21 (one trunk net); handoff exit 0; 18:41 to 19:54 UTC
compositor_release_1_3c,2026-12-22,8ebe769,compositor,signoff,50.4,0,9.3,0,0,4965,clean clone and empty build with the second candidate's recorded figures: SIGNOFF PASS plane_decoder (29 passed); compositor (30 passed); compositor-eco (31 passed; frozen 17 of 17); layouts equal to release_2; idle 1.864 and 2.477 mW; own checks 20 of 21 (one trunk net); handoff exit 0; 21:16 to 22:37 UTC
compositor_release_1_4_layout,2026-12-23,f66f4ab,compositor,final,66.4,0,9.7,0,0,4908,first layout of the mended RTL with the C13 fix: 312 clk buffers; strict trunk report 137 of 138 (one 0.18 um M5 jog touching no pin)
compositor_release_1_4_reroute,2026-12-23,e5d6675,compositor,final,66.4,0,9.7,0,0,4908,routed repair routes the missed trunk net again: 138 of 138 trunk nets on M6-M7; partition DEF unchanged (9cfd8c52)
compositor_release_1_4_record,2026-12-23,a17a31b,compositor,signoff,74.5,0,9.0,0,0,4908,signoff --record: SIGNOFF PASS (29 passed); 171.60 mW; idle 2.210 mW; 1427 hold buffers; own checks 20 of 20; flat setup 54.9 ps
compositor_release_1_4,2026-12-23,206f2e9,compositor,signoff,74.5,0,9.0,0,0,4908,clean clone and empty build: SIGNOFF PASS plane_decoder (29 passed) and compositor (30 passed) with --release; idle 1.859 and 2.210 mW; own checks 20 of 20; handoff exit 0; layouts equal to the working build; 07:40 to 08:23 UTC
compositor_release_1_4_metal_gaps,2026-12-24,c253a64,compositor,final,,,,,1,4908,own metal gap check on release 1.4's top (DEF efa200d5): one M3 gap of 14.0 nm at (329.481 203.064) um; partition none
compositor_release_1_4_drc_seed2,2026-12-24,a3f0369,compositor,signoff,,,,,0,4908,signoff --only drc --seed 2 on release 1.4's top: PASS; deck on 351 of 1755 windows; no M3 marker at the gap
compositor_release_1_5_layout,2026-12-24,2eab1e4,compositor,final,75.5,0,9.2,0,0,4896,partition abstract with 572 supply shapes beyond the outline; top laid out again (DEF db77d6da); metal gaps 0 on M1 to M9
compositor_release_1_5_record,2026-12-24,7895763,compositor,signoff,83.7,0,8.8,0,0,4896,signoff --record: SIGNOFF PASS (29 passed); 171.46 mW; idle 2.113 mW; own checks 22 of 22; flat setup 54.9 ps
compositor_release_1_5,2026-12-24,298053f,compositor,signoff,83.7,0,8.8,0,0,4896,clean clone and empty build: SIGNOFF PASS plane_decoder (29 passed) and compositor (30 passed) with --release; idle 1.859 and 2.113 mW; own checks 22 of 22 (metal gaps 0 and 0); handoff exit 0; layouts equal to the working build; 03:43 to 04:42 UTC
compositor_tool_row_retry14,2026-12-24,a3f0369,compositor,signoff,,,,,0,4908,signoff 1.6d --only drc --seed 2 on release 1.4's top again: PASS; 351 of 1755 windows; no M3 marker at the 14 nm gap; violations equal to release_1_5 run seed2
compositor_tool_row_top_seeds,2026-12-24,9649e2a,compositor,signoff,,,,,0,4896,signoff 1.6d --only drc --seed 3 and --seed 4 on release 1.5's top: both PASS on 351 of 1755 windows
plane_decoder_tool_row_seed3,2026-12-24,9649e2a,plane_decoder,signoff,,,,,0,4897,signoff 1.6d --only drc --seed 3 on release 1.5's partition: PASS on 68 of 336 windows
