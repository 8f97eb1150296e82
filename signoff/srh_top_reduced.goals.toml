# Release 1.2 goals for the reduced outline: at least 15% less spine cell area and 5 mW less power than release 1.1,
# a shorter and no wider clock tree, and no slack given away

[[goal]]
figure = "cell_area_um2"
max = 5055

[[goal]]
figure = "power_mw"
max = 496.8

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
max = 0.500

[[goal]]
figure = "clock_skew_ns"
max = 0.065

[[goal]]
figure = "setup_slack_ns"
min = 0.026

[[goal]]
figure = "hold_slack_ns"
min = 0.005
