// Encode job controller that reads the neighbor lists and deals work items to the clusters.
module pca_dispatch (
  input  logic         clk,
  input  logic         rst,

  input  logic [9:0]   encode_centroids,
  input  logic [5:0]   encode_k,
  input  logic [31:0]  encode_list_base,

  input  logic         encode_start,
  input  logic         encode_abort,
  input  logic [3:0]   chan_rst,
  output logic         weight_load_start,

  output logic         rd1_ar_valid,
  output logic [31:0]  rd1_ar_addr,
  output logic [7:0]   rd1_ar_len,
  input  logic         rd1_ar_ready,
  input  logic         rd1_r_valid,
  input  logic [127:0] rd1_r_data,
  input  logic         rd1_r_last,
  output logic         rd1_r_ready,

  output logic [3:0]   work_valid,
  output logic [8:0]   work_centroid,
  output logic [4:0]   work_slot,
  output logic [10:0]  work_index,
  output logic         work_fill,
  input  logic [3:0]   work_credit,

  input  logic         vectors_written,
  input  logic         b_outstanding_zero,

  output logic         encode_busy,
  output logic         encode_done,
  output logic         encode_aborted,
  output logic [31:0]  perf_encode_cycles,
  output logic         dispatch_idle
);

  // JOB CONTROL
  logic job_start;
  logic job_finish;
  logic drained;

  assign job_start = encode_start && !encode_busy && !encode_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_busy <= 1'b0;
      encode_done <= 1'b0;
      encode_aborted <= 1'b0;
      weight_load_start <= 1'b0;
      perf_encode_cycles <= '0;
    end else begin
      encode_done <= job_finish;
      encode_aborted <= encode_busy && encode_abort;
      weight_load_start <= job_start;
      if (job_start) begin
        encode_busy <= 1'b1;
        perf_encode_cycles <= '0;
      end else if (encode_abort || job_finish) begin
        encode_busy <= 1'b0;
      end
      if (encode_busy) begin
        perf_encode_cycles <= perf_encode_cycles + 32'd1;
      end
    end
  end

  // RECORD SHAPE
  logic [4:0] last_slot;
  logic [1:0] last_beat;
  logic       unused_k;

  // K = 32 is 6'b100000, and the wrap of the low five bits gives slot 31
  assign last_slot = encode_k[4:0] - 5'd1;
  assign last_beat = last_slot[4:3];
  assign unused_k = encode_k[5];

  // LANES
  logic [3:0]           read_request;
  logic [3:0][31:0]     read_address;
  logic [3:0]           read_grant;
  logic [3:0]           beat_valid;
  logic [7:0][11:0]     beat_slots;
  logic [3:0]           item_ready;
  logic [3:0][8:0]      item_centroid;
  logic [3:0][4:0]      item_slot;
  logic [3:0][10:0]     item_index;
  logic [3:0]           item_fill;
  logic [3:0]           item_grant;
  logic [3:0]           lane_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pca_dispatch_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .lane           (2'(lane)),
      .start          (job_start),
      .active         (encode_busy),
      .chan_rst       (chan_rst[lane]),
      .centroid_count (encode_centroids),
      .last_slot      (last_slot),
      .last_beat      (last_beat),
      .list_base      (encode_list_base[31:6]),
      .read_request   (read_request[lane]),
      .read_address   (read_address[lane]),
      .read_grant     (read_grant[lane]),
      .beat_valid     (beat_valid[lane]),
      .beat_slots     (beat_slots),
      .item_ready     (item_ready[lane]),
      .item_centroid  (item_centroid[lane]),
      .item_slot      (item_slot[lane]),
      .item_index     (item_index[lane]),
      .item_fill      (item_fill[lane]),
      .item_grant     (item_grant[lane]),
      .work_credit    (work_credit[lane]),
      .done           (lane_done[lane])
    );
  end

  // LIST READS
  logic [1:0]      read_last;
  logic [1:0]      read_choice;
  logic            read_choice_valid;
  logic [1:0]      read_candidate;
  logic            read_load;

  // Round-robin pick
  always_comb begin
    read_choice_valid = 1'b0;
    read_choice = read_last;
    read_candidate = read_last;
    for (int step = 1; step <= 4; step++) begin
      read_candidate = read_last + 2'(step);
      if (!read_choice_valid && read_request[read_candidate]) begin
        read_choice_valid = 1'b1;
        read_choice = read_candidate;
      end
    end
  end

  assign read_load = read_choice_valid && (rd1_ar_valid == 1'b0 || rd1_ar_ready);
  assign read_grant = {3'b000, read_load} << read_choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_ar_valid <= 1'b0;
      read_last <= '0;
    end else if (read_load) begin
      rd1_ar_valid <= 1'b1;
      read_last <= read_choice;
    end else if (rd1_ar_ready) begin
      rd1_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      rd1_ar_addr <= read_address[read_choice];
    end
  end

  assign rd1_ar_len = 8'd0;

  // LIST BEATS
  // Lanes reserve buffer space before they read, so R is never back-pressured.
  // After an abort, the reads still in flight, including one loaded in the
  // abort cycle itself, are counted off and dropped.
  logic [7:0][1:0] order_lane;
  logic [3:0]      order_write;
  logic [3:0]      order_read;
  logic [3:0]      order_count;
  logic [4:0]      discard_count;
  logic            beat_kept;
  logic            unused_list_bits;

  assign rd1_r_ready = 1'b1;
  assign order_count = order_write - order_read;
  assign beat_kept = rd1_r_valid && discard_count == 5'd0;
  assign beat_valid = {3'b000, beat_kept} << order_lane[order_read[2:0]];

  // Fill flag and index of each slot
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      beat_slots[slot] = {rd1_r_data[16 * slot + 15], rd1_r_data[16 * slot +: 11]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      discard_count <= '0;
    end else if (encode_abort) begin
      order_write <= '0;
      order_read <= '0;
      discard_count <= discard_count + {1'b0, order_count} + {4'b0000, read_load} - {4'b0000, rd1_r_valid};
    end else begin
      if (read_load) begin
        order_write <= order_write + 4'd1;
      end
      if (beat_kept) begin
        order_read <= order_read + 4'd1;
      end
      if (rd1_r_valid && discard_count != 5'd0) begin
        discard_count <= discard_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      order_lane[order_write[2:0]] <= read_choice;
    end
  end

  // WORK ITEMS
  logic [1:0] item_last;
  logic [1:0] item_choice;
  logic       item_choice_valid;
  logic [1:0] item_candidate;

  // Round-robin pick
  always_comb begin
    item_choice_valid = 1'b0;
    item_choice = item_last;
    item_candidate = item_last;
    for (int step = 1; step <= 4; step++) begin
      item_candidate = item_last + 2'(step);
      if (!item_choice_valid && item_ready[item_candidate]) begin
        item_choice_valid = 1'b1;
        item_choice = item_candidate;
      end
    end
  end

  assign item_grant = {3'b000, item_choice_valid} << item_choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 4'b0000;
      item_last <= '0;
    end else begin
      work_valid <= item_grant & ~chan_rst;
      if (item_choice_valid) begin
        item_last <= item_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_choice_valid) begin
      work_centroid <= item_centroid[item_choice];
      work_slot <= item_slot[item_choice];
      work_index <= item_index[item_choice];
      work_fill <= item_fill[item_choice];
    end
  end

  // COMPLETION
  // Every slot, filling or not, comes back as one output vector, so the job is
  // over when the lanes are empty and the write engine has taken as many
  // vectors as were dealt and holds no open B response.
  logic [14:0] vectors_pending;

  // Dealt but not yet written
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      vectors_pending <= '0;
    end else if (item_choice_valid && !vectors_written) begin
      vectors_pending <= vectors_pending + 15'd1;
    end else if (vectors_written && !item_choice_valid) begin
      vectors_pending <= vectors_pending - 15'd1;
    end
  end

  // Wait one cycle past the last vector so that a B counter updated on the
  // same handshake has settled
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= encode_busy && lane_done == 4'b1111 && vectors_pending == 15'd0;
    end
  end

  assign job_finish = encode_busy && !encode_abort && drained && b_outstanding_zero;

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_idle <= 1'b1;
    end else begin
      dispatch_idle <= !encode_busy && order_count == 4'd0 && discard_count == 5'd0 && !rd1_ar_valid;
    end
  end

  // CHECKS
  assign unused_list_bits = ^{encode_list_base[5:0], rd1_r_last, rd1_r_data[14:11], rd1_r_data[30:27],
                              rd1_r_data[46:43], rd1_r_data[62:59], rd1_r_data[78:75], rd1_r_data[94:91],
                              rd1_r_data[110:107], rd1_r_data[126:123]};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(vectors_written && encode_busy && vectors_pending == 15'd0 && !item_choice_valid));
      assert (!rd1_r_valid || order_count != 4'd0 || discard_count != 5'd0);
      assert (order_count <= 4'd8);
    end
  end

endmodule
