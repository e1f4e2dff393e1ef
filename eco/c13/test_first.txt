# Test first
# The bench run that must fail on the frozen RTL, then the lines that it must print
+test=core_reset +seed=7
test-mode clk_only pulse: FAIL
test-mode clk_only_second_tag pulse: FAIL
test-mode pclk_only pulse: FAIL
