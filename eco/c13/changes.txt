# C13 test-mode crossing reset on spare cells
# Written by eco/c13/make_changes.py from the routed base's netlist and DEF, which finds each net by
# its function with scripts/eco_trace.py. Each gate takes the spare of the two APB clusters that
# keeps the touched nets shortest, and the test-mode terms are built on the polarities that the
# base's flops and gates give.

# Bring test_mode to the clusters
create_net eco_c13_test_mode
connect_input spare_apb0_inv0 A _24155_
connect_output spare_apb0_inv0 Y eco_c13_test_mode

# Take the core side into reset on an APB-side phase in test mode
create_net eco_c13_phase_in_test
connect_input spare_apb0_nor2 A _24155_
connect_input spare_apb0_nor2 B _07099_
connect_output spare_apb0_nor2 Y eco_c13_phase_in_test
create_net eco_c13_clk_request
connect_input spare_apb0_ao22 A1 eco_c13_phase_in_test
connect_input spare_apb0_ao22 A2 _07045_
connect_input spare_apb0_ao22 B1 _07098_
connect_input spare_apb0_ao22 B2 _07098_
connect_output spare_apb0_ao22 Y eco_c13_clk_request
move_input _30745_ A _07098_ eco_c13_clk_request

# Detect the core side not ready in test mode
create_net eco_c13_clk_not_ready_test
connect_input spare_apb1_ao22 A1 eco_c13_test_mode
connect_input spare_apb1_ao22 A2 _07050_
connect_output spare_apb1_ao22 Y eco_c13_clk_not_ready_test

# Start an APB-side phase on it while no clear is held
create_net eco_c13_pclk_in_reset_next
connect_input spare_apb0_ao21 A1 eco_c13_clk_not_ready_test
connect_input spare_apb0_ao21 A2 _07089_
connect_input spare_apb0_ao21 B _24158_
connect_output spare_apb0_ao21 Y eco_c13_pclk_in_reset_next
move_input u_crossing_reset.pclk_in_reset$_DFFE_PP_ D _24158_ eco_c13_pclk_in_reset_next

# Hold the clear until the core side is seen ready
create_net eco_c13_pclk_cleared_next
connect_input spare_apb1_ao21 A1 eco_c13_clk_not_ready_test
connect_input spare_apb1_ao21 A2 _23166_
connect_input spare_apb1_ao21 B _24857_
connect_output spare_apb1_ao21 Y eco_c13_pclk_cleared_next
move_input u_crossing_reset.pclk_cleared$_DFFE_PP_ D _24857_ eco_c13_pclk_cleared_next

# Keep the ready flag low while a test-mode clear is held
create_net eco_c13_pclk_core_ready
connect_input spare_apb0_oa21 A1 _24155_
connect_input spare_apb0_oa21 A2 _07089_
connect_input spare_apb0_oa21 B _12850_
connect_output spare_apb0_oa21 Y eco_c13_pclk_core_ready
move_input _30371_ D _12850_ eco_c13_pclk_core_ready
move_input _41124_ A1 _12850_ eco_c13_pclk_core_ready

# End a waiting access once the core side is seen not ready
create_net eco_c13_pclk_cross_reset_n
connect_input spare_apb1_nor2 A _12848_
connect_input spare_apb1_nor2 B eco_c13_clk_not_ready_test
connect_output spare_apb1_nor2 Y eco_c13_pclk_cross_reset_n
create_net eco_c13_pclk_cross_reset
connect_input spare_apb1_inv1 A eco_c13_pclk_cross_reset_n
connect_output spare_apb1_inv1 Y eco_c13_pclk_cross_reset
move_input _41120_ A _12848_ eco_c13_pclk_cross_reset
move_input _42318_ B _12848_ eco_c13_pclk_cross_reset
