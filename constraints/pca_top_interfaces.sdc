source constraints/derates.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CROSSINGS
# clk and pclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a bus that the request and acknowledge hold still, so
# each is bounded to one core period instead of cut.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS INPUTS
# The regulator's power-good, and the resets where the mode times them, change
# at any time and meet a synchronizer first. The zero input delay only names a
# clock for check_setup, while the bound is the set_max_delay.
set core_asynchronous [get_ports vdds_good]
set apb_asynchronous {}
if {$resets_timed} {
  set core_asynchronous [get_ports {rst_n vdds_good}]
  set apb_asynchronous [get_ports presetn]
  set_input_delay 0 -clock pclk $apb_asynchronous
}
set_input_delay 0 -clock clk $core_asynchronous
set_max_delay 888 -ignore_clock_latency -from [concat $core_asynchronous $apb_asynchronous]
set_false_path -hold -from [concat $core_asynchronous $apb_asynchronous]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_budget {clock budget ports} {
  foreach direction {input output} {
    set selected [get_ports -filter "direction == $direction" $ports]
    if {[llength $selected]} {
      set_${direction}_delay {*}$clock -max $budget $selected
      set_${direction}_delay {*}$clock -min 0 $selected
    }
  }
}

# AXI manager
port_budget $core $axi_budget m_axi_*

# Stream pass-through
port_budget $core $stream_in_budget stream_in_*
port_budget $core $stream_out_budget stream_out_*

# APB registers
port_budget $apb $apb_budget apb_*

# Power handshake and interrupt
port_budget $core $side_budget {vdds_req irq}

# Test
# The top's own chains lead the scan ports and the clusters' chains follow.
# The last of the top's own chains shifts on pclk, every other chain on clk.
port_budget $core $side_budget {scan_en test_mode}
set chain_count [llength [get_ports scan_in*]]
set pclk_chain [expr {$chain_count - [llength [get_pins */scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
  }
}
port_budget $apb $side_budget [list scan_in\[$pclk_chain\] scan_out\[$pclk_chain\]]
port_budget $core $side_budget $core_chains
