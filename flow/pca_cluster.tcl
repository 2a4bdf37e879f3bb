# SYNTHESIS
set macro_names {fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
set macro_libraries {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libraries $lib_dir/$name.lib
}
set blackbox_modules {}
set blackbox_libraries {}
set blocks {}

# CONSTRAINTS
set flow_sdc constraints/pca_cluster_func.sdc

# FLOORPLAN
# The outline is sized for the routed netlist. The scan twins and the tree and
# repair buffers come on top of the synthesized cell area.
set target_utilization 0.54
set utilization_floor 0.39
set repair_growth 0.15
set aspect_ratio 2.0
set core_margin 2.16
set signal_layers M2-M6
set macro_orientations {fakeram* {R0 MY}}
set clock_layers M4-M6

# Each pair of SRAMs faces a shared pin channel, wide enough for about five
# hold buffers on every macro input.
set macro_channel 10.0
set macro_halo 1.08

# POWER GRID
# M5 straps stand twice as dense as the kit's because the SRAMs draw about
# 0.9 W/mm2 and the cluster keeps only 0.4% of drop.
set pdn_pin_layer M6
set m5_pitch 2.7
set m6_pitch 5.4

# PINS
# Every signal pin is on the north edge, on M5. The edge is horizontal, and
# M4 and M6 run horizontally, so their pins would lie along the edge. M5 runs
# across it, above the crowded M2 and M3, and the top reaches it from the spine.
set pin_sides {{* north M5}}

# West to east along the north edge, the same on all four copies because the
# northern pair is mirrored only about the x axis.
set pin_order {
  scan_in* clk rst_n scan_en test_mode cfg_*
  work_* fetch_req_* fetch_rsp_* wb_* status_* scan_out*
}

# PLACEMENT
set place_density 0.60
set place_options {-routability_driven}
set legalize_options {}

# SCAN CHAINS
set scan_domains {clk}
set asynchronous_inputs {}
set chain_band 5.4
set max_chain_length 600
