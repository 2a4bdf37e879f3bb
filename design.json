{
  "top": "pca_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/isolation_clamp.sv",
    "rtl/pca_apb_bridge.sv",
    "rtl/pca_apb_core.sv",
    "rtl/pca_axi.sv",
    "rtl/pca_axi_arbiter.sv",
    "rtl/pca_axi_port_fifo.sv",
    "rtl/pca_axi_port_slice.sv",
    "rtl/pca_axi_queue.sv",
    "rtl/pca_axi_read.sv",
    "rtl/pca_axi_skid.sv",
    "rtl/pca_axi_wb_fifo.sv",
    "rtl/pca_axi_write.sv",
    "rtl/pca_centroid_store.sv",
    "rtl/pca_cluster.sv",
    "rtl/pca_cluster_column.sv",
    "rtl/pca_cluster_intake.sv",
    "rtl/pca_cluster_requant.sv",
    "rtl/pca_cluster_sequencer.sv",
    "rtl/pca_cluster_tiles.sv",
    "rtl/pca_cluster_writeback.sv",
    "rtl/pca_coalesce.sv",
    "rtl/pca_coalesce_buffer.sv",
    "rtl/pca_dispatch.sv",
    "rtl/pca_dispatch_lane.sv",
    "rtl/pca_distance_array.sv",
    "rtl/pca_neighbor_select.sv",
    "rtl/pca_point_engine.sv",
    "rtl/pca_point_write.sv",
    "rtl/pca_power_seq.sv",
    "rtl/pca_regs.sv",
    "rtl/pca_stream_pipe.sv",
    "rtl/pca_top.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pca_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/apb_manager.sv",
      "tb/vdds_regulator.sv",
      "tb/stream_source.sv",
      "tb/stream_checker.sv",
      "tb/reset_model.sv",
      "tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=limits",
      "+test=coalesce",
      "+test=backpressure,short_lists",
      "+test=core_reset",
      "+test=short_reset,link_resync",
      "+test=apb_reset,link_presetn",
      "+test=reset_phases,link_slow_core",
      "+test=power",
      "+test=power_reset,power_late_good",
      "+test=clusters_off"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pca_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "pca_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pca_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
