# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode with the clusters off holds the scan muxes on D and the
# clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The power sequencer holds the cluster clock gates closed in this mode. The
# gates are found from each cluster's clk pin back through the tree buffers,
# and their enables are held low, so the clusters' pins are not timed.
foreach cluster [get_cells -filter "ref_name == pca_cluster" *] {
  set pin [get_pins [get_full_name $cluster]/clk]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set_case_analysis 0 [get_pins [get_full_name $cell]/ENA]
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      error "no clock gate drives [get_full_name $cluster]/clk"
    }
  }
}

# INTERFACES
set axi_budget 400
set stream_in_budget 355
set stream_out_budget 440
set apb_budget 2000
set side_budget 400
set resets_timed 1
source constraints/pca_top_interfaces.sdc
