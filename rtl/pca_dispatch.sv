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
  input  logic         weights_delivered,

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

  input  logic [3:0]   fetch_req_valid,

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

  // WEIGHT GATE
  // Hold every work item until the coalescing table has passed the last
  // weight beat to all four clusters. A cluster starts its first batch on a
  // beat count alone and would otherwise run an early item with the previous
  // layer's weights.
  logic weights_loaded;
  logic dealing;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      weights_loaded <= 1'b0;
    end else if (weights_delivered) begin
      weights_loaded <= 1'b1;
    end
  end

  assign dealing = encode_busy && weights_loaded;

  // LIST READS
  // Records are read ahead in centroid order into the list queue, and only
  // as far as the queue has room, so R is never back-pressured.
  logic [9:0]  read_centroid;
  logic [9:0]  following_centroid;
  logic [25:0] read_record;
  logic [1:0]  read_beat;
  logic        read_open;
  logic        read_load;
  logic        list_room;

  assign following_centroid = read_centroid + 10'd1;
  assign read_load = encode_busy && read_open && list_room && (rd1_ar_valid == 1'b0 || rd1_ar_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_centroid <= '0;
      read_beat <= '0;
      read_open <= 1'b0;
    end else if (job_start) begin
      read_centroid <= '0;
      read_beat <= '0;
      read_open <= encode_centroids != 10'd0;
    end else if (read_load) begin
      if (read_beat == last_beat) begin
        read_centroid <= following_centroid;
        read_beat <= '0;
        read_open <= following_centroid < encode_centroids;
      end else begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      read_record <= encode_list_base[31:6];
    end else if (read_load && read_beat == last_beat) begin
      read_record <= read_record + 26'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_ar_valid <= 1'b0;
    end else if (read_load) begin
      rd1_ar_valid <= 1'b1;
    end else if (rd1_ar_ready) begin
      rd1_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      rd1_ar_addr <= {read_record, read_beat, 4'b0000};
    end
  end

  assign rd1_ar_len = 8'd0;

  // LIST QUEUE
  // After an abort, the reads still in flight, including one loaded in the
  // abort cycle itself, are counted off and dropped.
  logic [7:0][7:0][11:0] list_slots;
  logic [7:0][3:0]       list_real;       // real slots of the beat
  logic [3:0]            list_issued;
  logic [3:0]            list_arrived;
  logic [3:0]            list_taken;
  logic [3:0]            list_in_flight;
  logic [3:0]            list_reserved;
  logic [4:0]            discard_count;
  logic                  beat_kept;
  logic [1:0]            arrive_beat;
  logic [1:0]            arrive_beat_next;
  logic [7:0]            arrive_mask;     // slots of the arriving beat inside the record
  logic [7:0][11:0]      arrive_slots;
  logic [3:0]            arrive_real;
  logic                  list_take;
  logic                  unused_list_bits;

  assign rd1_r_ready = 1'b1;
  assign list_in_flight = list_issued - list_arrived;
  assign list_reserved = list_issued - list_taken;
  assign list_room = list_reserved != 4'd8;
  assign beat_kept = rd1_r_valid && discard_count == 5'd0;

  // Fill flag and index of each slot, and the real slots among the first K
  always_comb begin
    arrive_real = '0;
    for (int slot = 0; slot < 8; slot++) begin
      arrive_slots[slot] = {rd1_r_data[16 * slot + 15], rd1_r_data[16 * slot +: 11]};
      if (!arrive_slots[slot][11] && arrive_mask[slot]) begin
        arrive_real = arrive_real + 4'd1;
      end
    end
  end

  always_comb begin
    arrive_beat_next = arrive_beat;
    if (job_start) begin
      arrive_beat_next = '0;
    end else if (beat_kept) begin
      arrive_beat_next = (arrive_beat == last_beat) ? 2'd0 : arrive_beat + 2'd1;
    end
  end

  // The slot mask is formed a cycle ahead to keep the compare with K off the R path
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_beat <= '0;
    end else begin
      arrive_beat <= arrive_beat_next;
    end
    arrive_mask <= (arrive_beat_next == last_beat) ? 8'((9'd2 << last_slot[2:0]) - 9'd1) : 8'hFF;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_issued <= '0;
      list_arrived <= '0;
      list_taken <= '0;
      discard_count <= '0;
    end else if (encode_abort) begin
      list_issued <= '0;
      list_arrived <= '0;
      list_taken <= '0;
      discard_count <= discard_count + {1'b0, list_in_flight} + {4'b0000, read_load} - {4'b0000, rd1_r_valid};
    end else begin
      if (read_load) begin
        list_issued <= list_issued + 4'd1;
      end
      if (beat_kept) begin
        list_arrived <= list_arrived + 4'd1;
      end
      if (list_take) begin
        list_taken <= list_taken + 4'd1;
      end
      if (rd1_r_valid && discard_count != 5'd0) begin
        discard_count <= discard_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept) begin
      list_slots[list_arrived[2:0]] <= arrive_slots;
      list_real[list_arrived[2:0]] <= arrive_real;
    end
  end

  // LANES
  logic [3:0]       beat_valid;
  logic [1:0]       beat_number;
  logic [8:0]       beat_centroid;
  logic [7:0][11:0] beat_slots;
  logic [3:0]       item_ready;
  logic [3:0][8:0]  item_centroid;
  logic [3:0][4:0]  item_slot;
  logic [3:0][10:0] item_index;
  logic [3:0]       item_fill;
  logic [3:0]       item_grant;
  logic [3:0]       lane_empty;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pca_dispatch_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .start          (job_start),
      .active         (dealing),
      .chan_rst       (chan_rst[lane]),
      .last_slot      (last_slot),
      .beat_valid     (beat_valid[lane]),
      .beat_number    (beat_number),
      .beat_centroid  (beat_centroid),
      .beat_slots     (beat_slots),
      .item_ready     (item_ready[lane]),
      .item_centroid  (item_centroid[lane]),
      .item_slot      (item_slot[lane]),
      .item_index     (item_index[lane]),
      .item_fill      (item_fill[lane]),
      .item_grant     (item_grant[lane]),
      .work_credit    (work_credit[lane]),
      .empty          (lane_empty[lane])
    );
  end

  // BACKLOG
  // Real items dealt to a cluster and not yet taken into one of its batches.
  // Each fetch request of the cluster stands for one real item taken.
  logic [3:0][5:0] backlog;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_backlog
    always_ff @(posedge clk) begin
      if (rst || job_start || encode_abort) begin
        backlog[cluster] <= '0;
      end else begin
        backlog[cluster] <= backlog[cluster] + (beat_valid[cluster] ? {2'b00, list_real[list_taken[2:0]]} : 6'd0)
                            - {5'b0, fetch_req_valid[cluster]};
      end
    end
  end

  // CLUSTER CHOICE
  // A record is dealt only to an empty lane, so a cluster whose lane still
  // sends a record comes after every cluster whose lane is empty; the smaller
  // backlog, then the lower number, decides among the rest. A lane stays busy
  // while its cluster has no room for the rest of its record, and its backlog
  // can then be 0. Six compares side by side keep the pick to one stage. The
  // choice lags the counts by a cycle, so no record is dealt in the cycle
  // after a beat moves.
  logic [3:0][3:0] preferred;            // preferred[a][b]: a is taken before b
  logic [3:0]      least;
  logic [1:0]      choice;
  logic            choice_fresh;

  always_comb begin
    preferred = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        preferred[first][second] = {!lane_empty[first], backlog[first]} <= {!lane_empty[second], backlog[second]};
        preferred[second][first] = !preferred[first][second];
      end
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      least[cluster] = &(preferred[cluster] | (4'b0001 << cluster));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      choice <= '0;
      choice_fresh <= 1'b0;
    end else begin
      choice <= {least[3] | least[2], least[3] | least[1]};
      choice_fresh <= !list_take;
    end
  end

  // DEALING
  // A record is dealt only when the chosen cluster's lane has sent its
  // previous record, so that the choice sees the batches taken meanwhile.
  // The later beats of the record follow into the same lane.
  logic [8:0] deal_centroid;
  logic [1:0] deal_beat;
  logic [1:0] deal_lane;
  logic [1:0] deal_target;
  logic       deal_first;
  logic       deal_ready;

  assign deal_first = deal_beat == 2'd0;
  assign deal_lane = deal_first ? choice : deal_target;
  assign deal_ready = deal_first ? choice_fresh && lane_empty[choice] : 1'b1;
  assign list_take = encode_busy && list_arrived != list_taken && deal_ready;
  assign beat_valid = {3'b000, list_take} << deal_lane;
  assign beat_number = deal_beat;
  assign beat_centroid = deal_centroid;
  assign beat_slots = list_slots[list_taken[2:0]];

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      deal_centroid <= '0;
      deal_beat <= '0;
    end else if (list_take) begin
      if (deal_beat == last_beat) begin
        deal_centroid <= deal_centroid + 9'd1;
        deal_beat <= '0;
      end else begin
        deal_beat <= deal_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_take && deal_first) begin
      deal_target <= choice;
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
  // over when every record has been dealt and sent, and the write engine has
  // taken as many vectors as were dealt and holds no open B response.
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
      drained <= encode_busy && !read_open && list_reserved == 4'd0 && lane_empty == 4'b1111
                 && vectors_pending == 15'd0;
    end
  end

  assign job_finish = encode_busy && !encode_abort && drained && b_outstanding_zero;

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_idle <= 1'b1;
    end else begin
      dispatch_idle <= !encode_busy && list_in_flight == 4'd0 && discard_count == 5'd0 && !rd1_ar_valid;
    end
  end

  // CHECKS
  assign unused_list_bits = ^{encode_list_base[5:0], rd1_r_last, rd1_r_data[14:11], rd1_r_data[30:27],
                              rd1_r_data[46:43], rd1_r_data[62:59], rd1_r_data[78:75], rd1_r_data[94:91],
                              rd1_r_data[110:107], rd1_r_data[126:123]};

  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset synchronizers have filled.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(vectors_written && encode_busy && vectors_pending == 15'd0 && !item_choice_valid));
      assert (!rd1_r_valid || list_in_flight != 4'd0 || discard_count != 5'd0);
      assert (list_reserved <= 4'd8);
      assert ($onehot(least));
      for (int cluster = 0; cluster < 4; cluster++) begin
        assert (backlog[cluster] <= 6'd40);
      end
    end
  end

endmodule
