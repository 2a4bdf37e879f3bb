# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan mux on D and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
# The top's flop reaches an input pin in 450 ps, and an output pin feeds the
# clamp and a top flop, which leaves 300 ps inside for clock to pin.
set input_budget 450
set output_budget 588
source constraints/pca_cluster_boundary.sdc
