# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan muxes on D, the clock gates on their enables
# and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# INTERFACES
set axi_budget 400
set stream_in_budget 355
set stream_out_budget 440
set apb_budget 2000
set side_budget 400
set resets_timed 1
source constraints/pca_top_interfaces.sdc
