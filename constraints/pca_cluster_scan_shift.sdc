# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift opens the clock gates through SE and selects SI on every scan flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set input_budget 2000
set output_budget 2000
source constraints/pca_cluster_boundary.sdc
