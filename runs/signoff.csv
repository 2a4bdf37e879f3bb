name,figure,value
pca_cluster,bench_encode_cycles,21358
pca_cluster,bench_macs_per_cycle,90.807
pca_cluster,bench_peak_end_ns,15807.7
pca_cluster,bench_peak_start_ns,693.972
pca_cluster,bench_power_encode_cycles_after,7147
pca_cluster,bench_power_encode_cycles_before,7167
pca_cluster,bench_sample_overhead_cycles,7.2
pca_cluster,bench_sparse_bound_macs_per_cycle,32
pca_cluster,bench_sparse_macs_per_cycle,26.309
pca_cluster,cell_area_um2,6732.05
pca_cluster,core_area_um2,18062.9
pca_cluster,die_area_um2,19317.9
pca_cluster,excepted_endpoints,0
pca_cluster,exceptions,4
pca_cluster,hold_slack_ns,0.005041
pca_cluster,period_ns,0.888
pca_cluster,power_mw,53.718
pca_cluster,setup_slack_ns,0.001137
pca_cluster,synth_cells,45592
pca_cluster,timed_endpoints,26894
pca_cluster,wire_length_um,297580
pca_top,bench_encode_cycles,21358
pca_top,bench_macs_per_cycle,90.807
pca_top,bench_peak_end_ns,15807.7
pca_top,bench_peak_start_ns,693.972
pca_top,bench_power_encode_cycles_after,7147
pca_top,bench_power_encode_cycles_before,7167
pca_top,bench_sample_overhead_cycles,7.2
pca_top,bench_sparse_bound_macs_per_cycle,32
pca_top,bench_sparse_macs_per_cycle,26.309
pca_top,cell_area_um2,14588.6
pca_top,core_area_um2,151773
pca_top,die_area_um2,155231
pca_top,excepted_endpoints,642
pca_top,exceptions,14
pca_top,hold_slack_ns,0.008719
pca_top,max_delays_ns,0.888
pca_top,period_ns,0.888
pca_top,power_mw,322.34
pca_top,setup_slack_ns,0.011424
pca_top,synth_cells,77783
pca_top,timed_endpoints,110199
pca_top,wire_length_um,1.0035e+06
