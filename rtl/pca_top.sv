// Point-cloud accelerator top with four switched-rail feature clusters.
module pca_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI MANAGER
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // STREAM
  input  logic         stream_in_valid,
  input  logic [255:0] stream_in_data,
  output logic         stream_out_valid,
  output logic [255:0] stream_out_data,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // POWER AND INTERRUPT
  output logic         vdds_req,
  input  logic         vdds_good,
  output logic         irq,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [77:0]  scan_in,
  output logic [77:0]  scan_out
);

  // RESETS
  logic rst;
  logic apb_rst;
  logic core_rst_pclk;
  logic link_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_pclk)
  );

  // The core's own reset also holds the APB link in reset, so the link leaves
  // its reset only after the core has left its own, whatever the clock ratio.
  reset_sync u_link_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n && !rst),
    .test_mode (test_mode),
    .rst       (link_rst)
  );

  // APB BRIDGE
  logic        link_req;
  logic [1:0]  link_tag;
  logic        link_null;
  logic        link_write;
  logic [11:0] link_addr;
  logic [31:0] link_wdata;
  logic        link_ack;
  logic [1:0]  link_ack_tag;
  logic        link_stale;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  pca_apb_bridge u_apb_bridge (
    .clk          (pclk),
    .rst          (apb_rst),
    .core_rst     (core_rst_pclk),
    .link_rst     (link_rst),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .link_req     (link_req),
    .link_tag     (link_tag),
    .link_null    (link_null),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_ack     (link_ack),
    .link_ack_tag (link_ack_tag),
    .link_stale   (link_stale),
    .link_rdata   (access_rdata),
    .link_error   (access_error)
  );

  pca_apb_core u_apb_core (
    .clk          (clk),
    .rst          (rst),
    .link_req     (link_req),
    .link_tag     (link_tag),
    .link_null    (link_null),
    .link_write   (link_write),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_ack     (link_ack),
    .link_ack_tag (link_ack_tag),
    .link_stale   (link_stale),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata)
  );

  // REGISTERS
  logic [11:0] point_count;
  logic [9:0]  centroid_count;
  logic [31:0] point_base;
  logic [31:0] cent_base;
  logic [31:0] group_radius;
  logic [9:0]  group_centroids;
  logic [9:0]  group_search;
  logic [5:0]  group_k;
  logic [31:0] list_base;
  logic        load_sample_start;
  logic        group_start;
  logic        point_busy;
  logic        point_done;
  logic [31:0] perf_sample_cycles;
  logic [9:0]  encode_centroids;
  logic [5:0]  encode_k;
  logic [5:0]  c_in;
  logic [6:0]  c_out;
  logic [4:0]  shift;
  logic [31:0] encode_list_base;
  logic [31:0] feature_base;
  logic [31:0] weight_base;
  logic [31:0] output_base;
  logic        encode_start;
  logic        encode_busy;
  logic        encode_done;
  logic        encode_aborted;
  logic [31:0] perf_encode_cycles;
  logic [31:0] perf_fetch_requests;
  logic [31:0] perf_fetch_merges;
  logic [3:0]  axi_cache;
  logic [2:0]  axi_prot;
  logic [3:0]  axi_qos;
  logic        axi_error;
  logic        power_on;
  logic [2:0]  power_state;
  logic        vdds_good_sync;
  logic        power_done;

  pca_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .point_count         (point_count),
    .centroid_count      (centroid_count),
    .point_base          (point_base),
    .cent_base           (cent_base),
    .group_radius        (group_radius),
    .group_centroids     (group_centroids),
    .group_search        (group_search),
    .group_k             (group_k),
    .list_base           (list_base),
    .load_sample_start   (load_sample_start),
    .group_start         (group_start),
    .point_busy          (point_busy),
    .point_done          (point_done),
    .perf_sample_cycles  (perf_sample_cycles),
    .encode_centroids    (encode_centroids),
    .encode_k            (encode_k),
    .c_in                (c_in),
    .c_out               (c_out),
    .shift               (shift),
    .encode_list_base    (encode_list_base),
    .feature_base        (feature_base),
    .weight_base         (weight_base),
    .output_base         (output_base),
    .encode_start        (encode_start),
    .encode_busy         (encode_busy),
    .encode_done         (encode_done),
    .encode_aborted      (encode_aborted),
    .perf_encode_cycles  (perf_encode_cycles),
    .perf_fetch_requests (perf_fetch_requests),
    .perf_fetch_merges   (perf_fetch_merges),
    .axi_cache           (axi_cache),
    .axi_prot            (axi_prot),
    .axi_qos             (axi_qos),
    .axi_error           (axi_error),
    .power_on            (power_on),
    .power_state         (power_state),
    .vdds_good_sync      (vdds_good_sync),
    .vdds_req            (vdds_req),
    .power_done          (power_done),
    .irq                 (irq)
  );

  // POWER SEQUENCER
  logic [3:0] cluster_isolate;             // one register a cluster
  logic       cluster_clock_enable;
  logic       cluster_rst_n;
  logic [3:0] chan_rst;
  logic       encode_abort;
  logic       fetch_idle;
  logic       write_idle;
  logic       dispatch_idle;

  pca_power_seq u_power_seq (
    .clk                  (clk),
    .rst                  (rst),
    .test_mode            (test_mode),
    .power_on             (power_on),
    .vdds_good            (vdds_good),
    .fetch_idle           (fetch_idle),
    .write_idle           (write_idle),
    .dispatch_idle        (dispatch_idle),
    .vdds_req             (vdds_req),
    .cluster_isolate      (cluster_isolate),
    .cluster_clock_enable (cluster_clock_enable),
    .cluster_rst_n        (cluster_rst_n),
    .chan_rst             (chan_rst),
    .encode_abort         (encode_abort),
    .power_state          (power_state),
    .vdds_good_sync       (vdds_good_sync),
    .power_done           (power_done)
  );

  // STREAM PIPE
  pca_stream_pipe u_stream_pipe (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data),
    .out_valid (stream_out_valid),
    .out_data  (stream_out_data)
  );

  // POINT ENGINE
  logic         rd0_ar_valid;
  logic [31:0]  rd0_ar_addr;
  logic [7:0]   rd0_ar_len;
  logic         rd0_ar_ready;
  logic         rd0_r_valid;
  logic [127:0] rd0_r_data;
  logic         rd0_r_last;
  logic         rd0_r_ready;
  logic         pe_aw_valid;
  logic [31:0]  pe_aw_addr;
  logic [7:0]   pe_aw_len;
  logic         pe_aw_ready;
  logic         pe_w_valid;
  logic [127:0] pe_w_data;
  logic         pe_w_last;
  logic         pe_w_ready;
  logic         pe_b_valid;

  pca_point_engine u_point_engine (
    .clk                (clk),
    .rst                (rst),
    .point_count        (point_count),
    .centroid_count     (centroid_count),
    .point_base         (point_base),
    .cent_base          (cent_base),
    .group_radius       (group_radius),
    .group_centroids    (group_centroids),
    .group_search       (group_search),
    .group_k            (group_k),
    .list_base          (list_base),
    .load_sample_start  (load_sample_start),
    .group_start        (group_start),
    .point_busy         (point_busy),
    .point_done         (point_done),
    .perf_sample_cycles (perf_sample_cycles),
    .rd0_ar_valid       (rd0_ar_valid),
    .rd0_ar_addr        (rd0_ar_addr),
    .rd0_ar_len         (rd0_ar_len),
    .rd0_ar_ready       (rd0_ar_ready),
    .rd0_r_valid        (rd0_r_valid),
    .rd0_r_data         (rd0_r_data),
    .rd0_r_last         (rd0_r_last),
    .rd0_r_ready        (rd0_r_ready),
    .pe_aw_valid        (pe_aw_valid),
    .pe_aw_addr         (pe_aw_addr),
    .pe_aw_len          (pe_aw_len),
    .pe_aw_ready        (pe_aw_ready),
    .pe_w_valid         (pe_w_valid),
    .pe_w_data          (pe_w_data),
    .pe_w_last          (pe_w_last),
    .pe_w_ready         (pe_w_ready),
    .pe_b_valid         (pe_b_valid)
  );

  // DISPATCHER
  logic         weight_load_start;
  logic         weights_delivered;
  logic         rd1_ar_valid;
  logic [31:0]  rd1_ar_addr;
  logic [7:0]   rd1_ar_len;
  logic         rd1_ar_ready;
  logic         rd1_r_valid;
  logic [127:0] rd1_r_data;
  logic         rd1_r_last;
  logic         rd1_r_ready;
  logic [3:0]   work_valid;
  logic [8:0]   work_centroid;
  logic [4:0]   work_slot;
  logic [10:0]  work_index;
  logic         work_fill;
  logic [3:0]   work_credit;
  logic [3:0]   fetch_req_valid;
  logic         vector_issued;
  logic         b_outstanding_zero;

  pca_dispatch u_dispatch (
    .clk                (clk),
    .rst                (rst),
    .encode_centroids   (encode_centroids),
    .encode_k           (encode_k),
    .encode_list_base   (encode_list_base),
    .encode_start       (encode_start),
    .encode_abort       (encode_abort),
    .chan_rst           (chan_rst),
    .weight_load_start  (weight_load_start),
    .weights_delivered  (weights_delivered),
    .rd1_ar_valid       (rd1_ar_valid),
    .rd1_ar_addr        (rd1_ar_addr),
    .rd1_ar_len         (rd1_ar_len),
    .rd1_ar_ready       (rd1_ar_ready),
    .rd1_r_valid        (rd1_r_valid),
    .rd1_r_data         (rd1_r_data),
    .rd1_r_last         (rd1_r_last),
    .rd1_r_ready        (rd1_r_ready),
    .work_valid         (work_valid),
    .work_centroid      (work_centroid),
    .work_slot          (work_slot),
    .work_index         (work_index),
    .work_fill          (work_fill),
    .work_credit        (work_credit),
    .fetch_req_valid    (fetch_req_valid),
    .vectors_written    (vector_issued),
    .b_outstanding_zero (b_outstanding_zero),
    .encode_busy        (encode_busy),
    .encode_done        (encode_done),
    .encode_aborted     (encode_aborted),
    .perf_encode_cycles (perf_encode_cycles),
    .dispatch_idle      (dispatch_idle)
  );

  // COALESCING TABLE
  logic               rd2_ar_valid;
  logic [31:0]        rd2_ar_addr;
  logic [7:0]         rd2_ar_len;
  logic               rd2_ar_ready;
  logic               rd2_r_valid;
  logic [127:0]       rd2_r_data;
  logic               rd2_r_last;
  logic               rd2_r_ready;
  logic               rd3_ar_valid;
  logic [31:0]        rd3_ar_addr;
  logic [7:0]         rd3_ar_len;
  logic               rd3_ar_ready;
  logic               rd3_r_valid;
  logic [127:0]       rd3_r_data;
  logic               rd3_r_last;
  logic               rd3_r_ready;
  logic [3:0][10:0]   fetch_req_index;
  logic [3:0][6:0]    fetch_req_tag;
  logic [3:0]         fetch_req_credit;
  logic [3:0]         fetch_rsp_valid;
  logic               fetch_rsp_weight;
  logic [3:0][6:0]    fetch_rsp_tag;
  logic               fetch_rsp_beat;
  logic [127:0]       fetch_rsp_data;
  logic [3:0]         fetch_rsp_credit;

  pca_coalesce u_coalesce (
    .clk                 (clk),
    .rst                 (rst),
    .c_in                (c_in),
    .c_out               (c_out),
    .feature_base        (feature_base),
    .weight_base         (weight_base),
    .encode_start        (encode_start),
    .encode_abort        (encode_abort),
    .chan_rst            (chan_rst),
    .weight_load_start   (weight_load_start),
    .weights_delivered   (weights_delivered),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_index     (fetch_req_index),
    .fetch_req_tag       (fetch_req_tag),
    .fetch_req_credit    (fetch_req_credit),
    .fetch_rsp_valid     (fetch_rsp_valid),
    .fetch_rsp_weight    (fetch_rsp_weight),
    .fetch_rsp_tag       (fetch_rsp_tag),
    .fetch_rsp_beat      (fetch_rsp_beat),
    .fetch_rsp_data      (fetch_rsp_data),
    .fetch_rsp_credit    (fetch_rsp_credit),
    .rd2_ar_valid        (rd2_ar_valid),
    .rd2_ar_addr         (rd2_ar_addr),
    .rd2_ar_len          (rd2_ar_len),
    .rd2_ar_ready        (rd2_ar_ready),
    .rd2_r_valid         (rd2_r_valid),
    .rd2_r_data          (rd2_r_data),
    .rd2_r_last          (rd2_r_last),
    .rd2_r_ready         (rd2_r_ready),
    .rd3_ar_valid        (rd3_ar_valid),
    .rd3_ar_addr         (rd3_ar_addr),
    .rd3_ar_len          (rd3_ar_len),
    .rd3_ar_ready        (rd3_ar_ready),
    .rd3_r_valid         (rd3_r_valid),
    .rd3_r_data          (rd3_r_data),
    .rd3_r_last          (rd3_r_last),
    .rd3_r_ready         (rd3_r_ready),
    .fetch_idle          (fetch_idle),
    .perf_fetch_requests (perf_fetch_requests),
    .perf_fetch_merges   (perf_fetch_merges)
  );

  // FETCH RESPONSE STAGES
  // Clusters 0 and 2 stand one above the other in the west, 1 and 3 in the east.
  // Each pair takes the response broadcast from a stage placed between its pins.
  logic [3:0]        cluster_rsp_valid;
  logic [3:0][6:0]   cluster_rsp_tag;
  logic [1:0]        pair_rsp_weight;
  logic [1:0]        pair_rsp_beat;
  logic [1:0][127:0] pair_rsp_data;

  pca_fetch_stage u_fetch_stage0 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   ({fetch_rsp_valid[2], fetch_rsp_valid[0]}),
    .in_weight  (fetch_rsp_weight),
    .in_tag     ({fetch_rsp_tag[2], fetch_rsp_tag[0]}),
    .in_beat    (fetch_rsp_beat),
    .in_data    (fetch_rsp_data),
    .out_valid  ({cluster_rsp_valid[2], cluster_rsp_valid[0]}),
    .out_weight (pair_rsp_weight[0]),
    .out_tag    ({cluster_rsp_tag[2], cluster_rsp_tag[0]}),
    .out_beat   (pair_rsp_beat[0]),
    .out_data   (pair_rsp_data[0])
  );

  pca_fetch_stage u_fetch_stage1 (
    .clk        (clk),
    .rst        (rst),
    .in_valid   ({fetch_rsp_valid[3], fetch_rsp_valid[1]}),
    .in_weight  (fetch_rsp_weight),
    .in_tag     ({fetch_rsp_tag[3], fetch_rsp_tag[1]}),
    .in_beat    (fetch_rsp_beat),
    .in_data    (fetch_rsp_data),
    .out_valid  ({cluster_rsp_valid[3], cluster_rsp_valid[1]}),
    .out_weight (pair_rsp_weight[1]),
    .out_tag    ({cluster_rsp_tag[3], cluster_rsp_tag[1]}),
    .out_beat   (pair_rsp_beat[1]),
    .out_data   (pair_rsp_data[1])
  );

  // AXI ENGINE
  logic [3:0]        wb_valid;
  logic [3:0][8:0]   wb_centroid;
  logic [3:0][4:0]   wb_slot;
  logic [3:0][1:0]   wb_beat;
  logic [3:0][127:0] wb_data;
  logic [3:0]        wb_credit;

  pca_axi u_axi (
    .clk                (clk),
    .rst                (rst),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .output_base        (output_base),
    .encode_k           (encode_k),
    .c_out              (c_out),
    .axi_cache          (axi_cache),
    .axi_prot           (axi_prot),
    .axi_qos            (axi_qos),
    .encode_abort       (encode_abort),
    .chan_rst           (chan_rst),
    .write_idle         (write_idle),
    .axi_error          (axi_error),
    .rd0_ar_valid       (rd0_ar_valid),
    .rd0_ar_addr        (rd0_ar_addr),
    .rd0_ar_len         (rd0_ar_len),
    .rd0_ar_ready       (rd0_ar_ready),
    .rd0_r_valid        (rd0_r_valid),
    .rd0_r_data         (rd0_r_data),
    .rd0_r_last         (rd0_r_last),
    .rd0_r_ready        (rd0_r_ready),
    .rd1_ar_valid       (rd1_ar_valid),
    .rd1_ar_addr        (rd1_ar_addr),
    .rd1_ar_len         (rd1_ar_len),
    .rd1_ar_ready       (rd1_ar_ready),
    .rd1_r_valid        (rd1_r_valid),
    .rd1_r_data         (rd1_r_data),
    .rd1_r_last         (rd1_r_last),
    .rd1_r_ready        (rd1_r_ready),
    .rd2_ar_valid       (rd2_ar_valid),
    .rd2_ar_addr        (rd2_ar_addr),
    .rd2_ar_len         (rd2_ar_len),
    .rd2_ar_ready       (rd2_ar_ready),
    .rd2_r_valid        (rd2_r_valid),
    .rd2_r_data         (rd2_r_data),
    .rd2_r_last         (rd2_r_last),
    .rd2_r_ready        (rd2_r_ready),
    .rd3_ar_valid       (rd3_ar_valid),
    .rd3_ar_addr        (rd3_ar_addr),
    .rd3_ar_len         (rd3_ar_len),
    .rd3_ar_ready       (rd3_ar_ready),
    .rd3_r_valid        (rd3_r_valid),
    .rd3_r_data         (rd3_r_data),
    .rd3_r_last         (rd3_r_last),
    .rd3_r_ready        (rd3_r_ready),
    .pe_aw_valid        (pe_aw_valid),
    .pe_aw_addr         (pe_aw_addr),
    .pe_aw_len          (pe_aw_len),
    .pe_aw_ready        (pe_aw_ready),
    .pe_w_valid         (pe_w_valid),
    .pe_w_data          (pe_w_data),
    .pe_w_last          (pe_w_last),
    .pe_w_ready         (pe_w_ready),
    .pe_b_valid         (pe_b_valid),
    .wb_valid           (wb_valid),
    .wb_centroid        (wb_centroid),
    .wb_slot            (wb_slot),
    .wb_beat            (wb_beat),
    .wb_data            (wb_data),
    .wb_credit          (wb_credit),
    .vector_issued      (vector_issued),
    .b_outstanding_zero (b_outstanding_zero),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awlock       (m_axi_awlock),
    .m_axi_awcache      (m_axi_awcache),
    .m_axi_awprot       (m_axi_awprot),
    .m_axi_awqos        (m_axi_awqos),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arlock       (m_axi_arlock),
    .m_axi_arcache      (m_axi_arcache),
    .m_axi_arprot       (m_axi_arprot),
    .m_axi_arqos        (m_axi_arqos),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready)
  );

  // CLUSTER CLOCKS
  logic [3:0] cluster_clk;
  logic       cluster_clock_test;

  assign cluster_clock_test = scan_en || test_mode;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_clock
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (cluster_clock_enable),
      .test_enable (cluster_clock_test),
      .gated_clk   (cluster_clk[cluster])
    );
  end

  // CLUSTERS
  logic [3:0][11:0]  raw_scan_out;

  // The cluster chains cross the die to the test pins. Outside shift they are held
  // at zero by scan_en, so the long wires stay still and functional timing drops them.
  logic [47:0] cluster_scan_in;

  assign cluster_scan_in = scan_in[77:30] & {48{scan_en}};
  logic [3:0]        raw_work_credit;
  logic [3:0]        raw_fetch_req_valid;
  logic [3:0][10:0]  raw_fetch_req_index;
  logic [3:0][6:0]   raw_fetch_req_tag;
  logic [3:0]        raw_fetch_rsp_credit;
  logic [3:0]        raw_wb_valid;
  logic [3:0][8:0]   raw_wb_centroid;
  logic [3:0][4:0]   raw_wb_slot;
  logic [3:0][1:0]   raw_wb_beat;
  logic [3:0][127:0] raw_wb_data;
  logic [3:0]        cluster_idle;               // not used in the top

  pca_cluster u_cluster0 (
    .clk              (cluster_clk[0]),
    .rst_n            (cluster_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (cluster_scan_in[11:0]),
    .scan_out         (raw_scan_out[0]),
    .cfg_c_in         (c_in),
    .cfg_c_out        (c_out),
    .cfg_shift        (shift),
    .work_valid       (work_valid[0]),
    .work_centroid    (work_centroid),
    .work_slot        (work_slot),
    .work_index       (work_index),
    .work_fill        (work_fill),
    .work_credit      (raw_work_credit[0]),
    .fetch_req_valid  (raw_fetch_req_valid[0]),
    .fetch_req_index  (raw_fetch_req_index[0]),
    .fetch_req_tag    (raw_fetch_req_tag[0]),
    .fetch_req_credit (fetch_req_credit[0]),
    .fetch_rsp_valid  (cluster_rsp_valid[0]),
    .fetch_rsp_weight (pair_rsp_weight[0]),
    .fetch_rsp_tag    (cluster_rsp_tag[0]),
    .fetch_rsp_beat   (pair_rsp_beat[0]),
    .fetch_rsp_data   (pair_rsp_data[0]),
    .fetch_rsp_credit (raw_fetch_rsp_credit[0]),
    .wb_valid         (raw_wb_valid[0]),
    .wb_centroid      (raw_wb_centroid[0]),
    .wb_slot          (raw_wb_slot[0]),
    .wb_beat          (raw_wb_beat[0]),
    .wb_data          (raw_wb_data[0]),
    .wb_credit        (wb_credit[0]),
    .status_idle      (cluster_idle[0])
  );

  pca_cluster u_cluster1 (
    .clk              (cluster_clk[1]),
    .rst_n            (cluster_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (cluster_scan_in[23:12]),
    .scan_out         (raw_scan_out[1]),
    .cfg_c_in         (c_in),
    .cfg_c_out        (c_out),
    .cfg_shift        (shift),
    .work_valid       (work_valid[1]),
    .work_centroid    (work_centroid),
    .work_slot        (work_slot),
    .work_index       (work_index),
    .work_fill        (work_fill),
    .work_credit      (raw_work_credit[1]),
    .fetch_req_valid  (raw_fetch_req_valid[1]),
    .fetch_req_index  (raw_fetch_req_index[1]),
    .fetch_req_tag    (raw_fetch_req_tag[1]),
    .fetch_req_credit (fetch_req_credit[1]),
    .fetch_rsp_valid  (cluster_rsp_valid[1]),
    .fetch_rsp_weight (pair_rsp_weight[1]),
    .fetch_rsp_tag    (cluster_rsp_tag[1]),
    .fetch_rsp_beat   (pair_rsp_beat[1]),
    .fetch_rsp_data   (pair_rsp_data[1]),
    .fetch_rsp_credit (raw_fetch_rsp_credit[1]),
    .wb_valid         (raw_wb_valid[1]),
    .wb_centroid      (raw_wb_centroid[1]),
    .wb_slot          (raw_wb_slot[1]),
    .wb_beat          (raw_wb_beat[1]),
    .wb_data          (raw_wb_data[1]),
    .wb_credit        (wb_credit[1]),
    .status_idle      (cluster_idle[1])
  );

  pca_cluster u_cluster2 (
    .clk              (cluster_clk[2]),
    .rst_n            (cluster_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (cluster_scan_in[35:24]),
    .scan_out         (raw_scan_out[2]),
    .cfg_c_in         (c_in),
    .cfg_c_out        (c_out),
    .cfg_shift        (shift),
    .work_valid       (work_valid[2]),
    .work_centroid    (work_centroid),
    .work_slot        (work_slot),
    .work_index       (work_index),
    .work_fill        (work_fill),
    .work_credit      (raw_work_credit[2]),
    .fetch_req_valid  (raw_fetch_req_valid[2]),
    .fetch_req_index  (raw_fetch_req_index[2]),
    .fetch_req_tag    (raw_fetch_req_tag[2]),
    .fetch_req_credit (fetch_req_credit[2]),
    .fetch_rsp_valid  (cluster_rsp_valid[2]),
    .fetch_rsp_weight (pair_rsp_weight[0]),
    .fetch_rsp_tag    (cluster_rsp_tag[2]),
    .fetch_rsp_beat   (pair_rsp_beat[0]),
    .fetch_rsp_data   (pair_rsp_data[0]),
    .fetch_rsp_credit (raw_fetch_rsp_credit[2]),
    .wb_valid         (raw_wb_valid[2]),
    .wb_centroid      (raw_wb_centroid[2]),
    .wb_slot          (raw_wb_slot[2]),
    .wb_beat          (raw_wb_beat[2]),
    .wb_data          (raw_wb_data[2]),
    .wb_credit        (wb_credit[2]),
    .status_idle      (cluster_idle[2])
  );

  pca_cluster u_cluster3 (
    .clk              (cluster_clk[3]),
    .rst_n            (cluster_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (cluster_scan_in[47:36]),
    .scan_out         (raw_scan_out[3]),
    .cfg_c_in         (c_in),
    .cfg_c_out        (c_out),
    .cfg_shift        (shift),
    .work_valid       (work_valid[3]),
    .work_centroid    (work_centroid),
    .work_slot        (work_slot),
    .work_index       (work_index),
    .work_fill        (work_fill),
    .work_credit      (raw_work_credit[3]),
    .fetch_req_valid  (raw_fetch_req_valid[3]),
    .fetch_req_index  (raw_fetch_req_index[3]),
    .fetch_req_tag    (raw_fetch_req_tag[3]),
    .fetch_req_credit (fetch_req_credit[3]),
    .fetch_rsp_valid  (cluster_rsp_valid[3]),
    .fetch_rsp_weight (pair_rsp_weight[1]),
    .fetch_rsp_tag    (cluster_rsp_tag[3]),
    .fetch_rsp_beat   (pair_rsp_beat[1]),
    .fetch_rsp_data   (pair_rsp_data[1]),
    .fetch_rsp_credit (raw_fetch_rsp_credit[3]),
    .wb_valid         (raw_wb_valid[3]),
    .wb_centroid      (raw_wb_centroid[3]),
    .wb_slot          (raw_wb_slot[3]),
    .wb_beat          (raw_wb_beat[3]),
    .wb_data          (raw_wb_data[3]),
    .wb_credit        (wb_credit[3]),
    .status_idle      (cluster_idle[3])
  );

  // ISOLATION AND BOUNDARY REGISTERS
  // Cluster outputs go to X when VDDS drops, so each passes a clamp before it reaches a top flop.
  // Scan outputs leave the die through the clamps without a flop.
  logic [3:0][11:0]  clamped_scan_out;
  logic [3:0]        clamped_work_credit;
  logic [3:0]        clamped_fetch_req_valid;
  logic [3:0][10:0]  clamped_fetch_req_index;
  logic [3:0][6:0]   clamped_fetch_req_tag;
  logic [3:0]        clamped_fetch_rsp_credit;
  logic [3:0]        clamped_wb_valid;
  logic [3:0][8:0]   clamped_wb_centroid;
  logic [3:0][4:0]   clamped_wb_slot;
  logic [3:0][1:0]   clamped_wb_beat;
  logic [3:0][127:0] clamped_wb_data;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_boundary
    isolation_clamp #(
      .WIDTH (178)
    ) u_clamp (
      .isolate  (cluster_isolate[cluster]),
      .data_in  ({raw_scan_out[cluster], raw_work_credit[cluster], raw_fetch_req_valid[cluster],
                  raw_fetch_req_index[cluster], raw_fetch_req_tag[cluster], raw_fetch_rsp_credit[cluster],
                  raw_wb_valid[cluster], raw_wb_centroid[cluster], raw_wb_slot[cluster], raw_wb_beat[cluster],
                  raw_wb_data[cluster]}),
      .data_out ({clamped_scan_out[cluster], clamped_work_credit[cluster], clamped_fetch_req_valid[cluster],
                  clamped_fetch_req_index[cluster], clamped_fetch_req_tag[cluster], clamped_fetch_rsp_credit[cluster],
                  clamped_wb_valid[cluster], clamped_wb_centroid[cluster], clamped_wb_slot[cluster], clamped_wb_beat[cluster],
                  clamped_wb_data[cluster]})
    );

    assign scan_out[30 + 12 * cluster +: 12] = clamped_scan_out[cluster] & {12{scan_en}};

    always_ff @(posedge clk) begin
      if (rst || chan_rst[cluster]) begin
        work_credit[cluster] <= 1'b0;
        fetch_req_valid[cluster] <= 1'b0;
        fetch_rsp_credit[cluster] <= 1'b0;
        wb_valid[cluster] <= 1'b0;
      end else begin
        work_credit[cluster] <= clamped_work_credit[cluster];
        fetch_req_valid[cluster] <= clamped_fetch_req_valid[cluster];
        fetch_rsp_credit[cluster] <= clamped_fetch_rsp_credit[cluster];
        wb_valid[cluster] <= clamped_wb_valid[cluster];
      end
    end

    always_ff @(posedge clk) begin
      if (clamped_fetch_req_valid[cluster]) begin
        fetch_req_index[cluster] <= clamped_fetch_req_index[cluster];
        fetch_req_tag[cluster] <= clamped_fetch_req_tag[cluster];
      end
      if (clamped_wb_valid[cluster]) begin
        wb_centroid[cluster] <= clamped_wb_centroid[cluster];
        wb_slot[cluster] <= clamped_wb_slot[cluster];
        wb_beat[cluster] <= clamped_wb_beat[cluster];
        wb_data[cluster] <= clamped_wb_data[cluster];
      end
    end
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so their ports are tied off here.
  logic unused_inputs;

  assign scan_out[29:0] = '0;
  assign unused_inputs = ^{scan_in[29:0], cluster_idle};

endmodule
