// Feature cluster with lockstep INT8 MAC columns behind a registered, credited boundary.
module pca_cluster #(
  parameter int COLUMNS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic [5:0] cfg_c_in,
  input  logic [6:0] cfg_c_out,
  input  logic [4:0] cfg_shift,
  input  logic work_valid,
  input  logic [8:0] work_centroid,
  input  logic [4:0] work_slot,
  input  logic [10:0] work_index,
  input  logic work_fill,
  output logic work_credit,
  output logic fetch_req_valid,
  output logic [10:0] fetch_req_index,
  output logic [6:0] fetch_req_tag,
  input  logic fetch_req_credit,
  input  logic fetch_rsp_valid,
  input  logic fetch_rsp_weight,
  input  logic [6:0] fetch_rsp_tag,
  input  logic fetch_rsp_beat,
  input  logic [127:0] fetch_rsp_data,
  output logic fetch_rsp_credit,
  output logic wb_valid,
  output logic [8:0] wb_centroid,
  output logic [4:0] wb_slot,
  output logic [1:0] wb_beat,
  output logic [127:0] wb_data,
  input  logic wb_credit,
  output logic status_idle
);

  // BOUNDARY REGISTERS
  // The power sequencer stops this clock in the cycle in which it asserts
  // rst_n, and the core reset does the same, so the registered reset and the
  // input registers keep the values of their last edge. The first edge after
  // the clock starts again finds them as they were (or as the rail left them),
  // and only the next edges carry the reset; the sequencer gives 16 of them,
  // with the cluster isolated and its channels held in reset. The units'
  // checks are therefore disarmed in simulation when rst_n falls.
  logic rst;
  logic [5:0] c_in;
  logic [6:0] c_out;
  logic [4:0] shift;
  logic work_valid_q;
  logic [8:0] work_centroid_q;
  logic [4:0] work_slot_q;
  logic [10:0] work_index_q;
  logic work_fill_q;
  logic fetch_req_credit_q;
  logic fetch_rsp_valid_q;
  logic fetch_rsp_weight_q;
  logic [6:0] fetch_rsp_tag_q;
  logic fetch_rsp_beat_q;
  logic [127:0] fetch_rsp_data_q;
  logic wb_credit_q;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
    c_in <= cfg_c_in;
    c_out <= cfg_c_out;
    shift <= cfg_shift;
    work_valid_q <= work_valid;
    work_centroid_q <= work_centroid;
    work_slot_q <= work_slot;
    work_index_q <= work_index;
    work_fill_q <= work_fill;
    fetch_req_credit_q <= fetch_req_credit;
    fetch_rsp_valid_q <= fetch_rsp_valid;
    fetch_rsp_weight_q <= fetch_rsp_weight;
    fetch_rsp_tag_q <= fetch_rsp_tag;
    fetch_rsp_beat_q <= fetch_rsp_beat;
    fetch_rsp_data_q <= fetch_rsp_data;
    wb_credit_q <= wb_credit;
  end

  // SCAN AND SPARE INPUTS
  // Scan chains are stitched after synthesis and the RTL leaves the scan pins open.
  // The two low bits of C_out are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused = ^{scan_en, test_mode, scan_in, c_out[1:0]};
  assign scan_out = '0;

  // LAYER SHAPE
  logic [1:0] feature_word_last;     // C_in/8 - 1
  logic feature_two_beats;           // C_in > 16
  logic [4:0] input_last;            // C_in - 1
  logic [3:0] group_last;            // C_out/4 - 1
  logic [1:0] vector_beat_last;      // C_out/16 - 1
  logic [7:0] weight_beats_needed;   // C_in*C_out/16

  always_ff @(posedge clk) begin
    feature_word_last <= 2'(c_in[5:3] - 3'd1);
    feature_two_beats <= c_in > 6'd16;
    input_last <= 5'(c_in - 6'd1);
    group_last <= 4'(c_out[6:2] - 5'd1);
    vector_beat_last <= 2'(c_out[6:4] - 3'd1);
    weight_beats_needed <= {5'(c_in[5:3]) * 5'(c_out[6:4]), 3'b000};
  end

  // INTAKE
  logic queue_space;
  logic queue_push;
  logic [8:0] queue_centroid;
  logic [4:0] queue_slot;
  logic queue_fill;
  logic form_take;
  logic form_parity;
  logic [3:0] form_count;
  logic join_valid;
  logic [2:0] join_column;
  logic real_waiting;
  logic intake_idle;

  pca_cluster_intake #(
    .COLUMNS (COLUMNS)
  ) u_intake (
    .clk              (clk),
    .rst              (rst),
    .work_valid       (work_valid_q),
    .work_centroid    (work_centroid_q),
    .work_slot        (work_slot_q),
    .work_index       (work_index_q),
    .work_fill        (work_fill_q),
    .work_credit      (work_credit),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_index  (fetch_req_index),
    .fetch_req_tag    (fetch_req_tag),
    .fetch_req_credit (fetch_req_credit_q),
    .queue_space      (queue_space),
    .queue_push       (queue_push),
    .queue_centroid   (queue_centroid),
    .queue_slot       (queue_slot),
    .queue_fill       (queue_fill),
    .form_take        (form_take),
    .form_parity      (form_parity),
    .form_count       (form_count),
    .join_valid       (join_valid),
    .join_column      (join_column),
    .real_waiting     (real_waiting),
    .idle             (intake_idle)
  );

  // TILES AND WEIGHT BANK
  logic [15:0] feature_ready;
  logic [7:0] weight_beats;
  logic load_read;
  logic load_parity;
  logic [4:0] load_address;
  logic [63:0] load_data;
  logic weight_read;
  logic [7:0] weight_address;
  logic [63:0] weight_data;
  logic computing;
  logic tiles_idle;

  pca_cluster_tiles u_tiles (
    .clk               (clk),
    .rst               (rst),
    .rsp_valid         (fetch_rsp_valid_q),
    .rsp_weight        (fetch_rsp_weight_q),
    .rsp_tag           (fetch_rsp_tag_q),
    .rsp_beat          (fetch_rsp_beat_q),
    .rsp_data          (fetch_rsp_data_q),
    .rsp_credit        (fetch_rsp_credit),
    .feature_two_beats (feature_two_beats),
    .join_valid        (join_valid),
    .join_parity       (form_parity),
    .join_column       (join_column),
    .feature_ready     (feature_ready),
    .weight_beats      (weight_beats),
    .computing         (computing),
    .load_read         (load_read),
    .load_parity       (load_parity),
    .load_address      (load_address),
    .load_data         (load_data),
    .weight_read       (weight_read),
    .weight_address    (weight_address),
    .weight_data       (weight_data),
    .idle              (tiles_idle)
  );

  // SEQUENCER
  logic alloc_request;
  logic alloc_grant;
  logic [3:0] alloc_vector;
  logic [63:0] vector_set;
  logic batch_done;
  logic batch_done_parity;
  logic [3:0] batch_done_count;
  logic [COLUMNS-1:0] column_load;
  logic [1:0] column_load_word;
  logic column_valid;
  logic [4:0] column_select_index;
  logic column_last;
  logic [31:0] column_weights;
  logic requant_start;
  logic [3:0] requant_group;
  logic requant_parity;
  logic [3:0] requant_count;
  logic requant_batch_end;
  logic sequencer_idle;

  pca_cluster_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .feature_word_last   (feature_word_last),
    .input_last          (input_last),
    .group_last          (group_last),
    .weight_beats_needed (weight_beats_needed),
    .weight_beats        (weight_beats),
    .form_count          (form_count),
    .form_parity         (form_parity),
    .real_waiting        (real_waiting),
    .feature_ready       (feature_ready),
    .form_take           (form_take),
    .load_read           (load_read),
    .load_parity         (load_parity),
    .load_address        (load_address),
    .weight_read         (weight_read),
    .weight_address      (weight_address),
    .weight_data         (weight_data),
    .alloc_request       (alloc_request),
    .alloc_grant         (alloc_grant),
    .alloc_vector        (alloc_vector),
    .vector_set          (vector_set),
    .batch_done          (batch_done),
    .batch_done_parity   (batch_done_parity),
    .column_load         (column_load),
    .column_load_word    (column_load_word),
    .column_valid        (column_valid),
    .column_select_index (column_select_index),
    .column_last         (column_last),
    .column_weights      (column_weights),
    .requant_start       (requant_start),
    .requant_group       (requant_group),
    .requant_parity      (requant_parity),
    .requant_count       (requant_count),
    .requant_batch_end   (requant_batch_end),
    .computing           (computing),
    .idle                (sequencer_idle)
  );

  // MAC COLUMNS
  logic [96*COLUMNS-1:0] hold_sums;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    pca_cluster_column u_column (
      .clk          (clk),
      .rst          (rst),
      .load_enable  (column_load[column]),
      .load_word    (column_load_word),
      .load_data    (load_data),
      .select_valid (column_valid),
      .select_index (column_select_index),
      .select_last  (column_last),
      .weights      (column_weights),
      .hold_sums    (hold_sums[96*column +: 96])
    );
  end

  // REQUANTIZER
  logic write_valid;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic requant_idle;

  pca_cluster_requant #(
    .COLUMNS (COLUMNS)
  ) u_requant (
    .clk               (clk),
    .rst               (rst),
    .shift             (shift),
    .start             (requant_start),
    .start_group       (requant_group),
    .start_parity      (requant_parity),
    .start_count       (requant_count),
    .start_batch_end   (requant_batch_end),
    .hold_sums         (hold_sums),
    .vector_set        (vector_set),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .batch_done        (batch_done),
    .batch_done_parity (batch_done_parity),
    .batch_done_count  (batch_done_count),
    .idle              (requant_idle)
  );

  // WRITE-BACK
  logic writeback_idle;

  pca_cluster_writeback #(
    .COLUMNS (COLUMNS)
  ) u_writeback (
    .clk              (clk),
    .rst              (rst),
    .vector_beat_last (vector_beat_last),
    .queue_push       (queue_push),
    .queue_centroid   (queue_centroid),
    .queue_slot       (queue_slot),
    .queue_fill       (queue_fill),
    .queue_space      (queue_space),
    .alloc_request    (alloc_request),
    .alloc_grant      (alloc_grant),
    .alloc_vector     (alloc_vector),
    .batch_done       (batch_done),
    .batch_done_count (batch_done_count),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .wb_valid         (wb_valid),
    .wb_centroid      (wb_centroid),
    .wb_slot          (wb_slot),
    .wb_beat          (wb_beat),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit_q),
    .idle             (writeback_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= intake_idle & tiles_idle & sequencer_idle & requant_idle & writeback_idle
                     & ~work_valid_q & ~fetch_rsp_valid_q;
    end
  end

endmodule
