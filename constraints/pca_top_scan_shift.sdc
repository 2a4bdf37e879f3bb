# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift opens the clock gates and clamps through test_mode, bypasses the reset
# synchronizers and selects SI on every scan flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive during shift. The synchronizers pass
# the pins straight through in this mode, so the resets are not timed here.
set_case_analysis 1 [get_ports {rst_n presetn}]

# INTERFACES
set axi_budget 2000
set stream_in_budget 2000
set stream_out_budget 2000
set apb_budget 2000
set side_budget 2000
set resets_timed 0
source constraints/pca_top_interfaces.sdc
