// Point engine: coordinate load, farthest point sampling and ball query.
module pca_point_engine (
  input  logic         clk,
  input  logic         rst,

  input  logic [11:0]  point_count,
  input  logic [9:0]   centroid_count,
  input  logic [31:0]  point_base,
  input  logic [31:0]  cent_base,
  input  logic [31:0]  group_radius,
  input  logic [9:0]   group_centroids,
  input  logic [9:0]   group_search,
  input  logic [5:0]   group_k,
  input  logic [31:0]  list_base,

  input  logic         load_sample_start,
  input  logic         group_start,
  output logic         point_busy,
  output logic         point_done,
  output logic [31:0]  perf_sample_cycles,

  output logic         rd0_ar_valid,
  output logic [31:0]  rd0_ar_addr,
  output logic [7:0]   rd0_ar_len,
  input  logic         rd0_ar_ready,
  input  logic         rd0_r_valid,
  input  logic [127:0] rd0_r_data,
  input  logic         rd0_r_last,
  output logic         rd0_r_ready,

  output logic         pe_aw_valid,
  output logic [31:0]  pe_aw_addr,
  output logic [7:0]   pe_aw_len,
  input  logic         pe_aw_ready,
  output logic         pe_w_valid,
  output logic [127:0] pe_w_data,
  output logic         pe_w_last,
  input  logic         pe_w_ready,
  input  logic         pe_b_valid
);

  // Idle cycles between two sampling scans. The last key of a scan needs this
  // long to reach the lane registers as the next centroid.
  localparam logic [2:0] SAMPLE_GAP = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LOAD,
    SAMPLE_START,
    SAMPLE,
    STORE,
    GATHER,
    GROUP,
    FINISH
  } state_t;

  state_t state;

  // JOB SETTINGS
  // Settings follow the register block while idle and hold while busy, so the
  // start pulse from across the die drives only the state flops.
  logic        job_sampling;
  logic        job_gathered;
  logic [11:0] job_points;
  logic [9:0]  job_sample_centroids;
  logic [9:0]  job_group_centroids;
  logic [9:0]  job_centroids;
  logic [9:0]  job_search;
  logic [31:0] job_radius;
  logic [5:0]  job_neighbors;
  logic [31:4] job_point_base;
  logic [31:0] job_cent_base;
  logic [31:0] job_list_base;
  logic [11:0] job_set_size;
  logic        job_set_odd;
  logic [9:0]  job_last_word;
  logic        job_start;
  logic        job_setup;
  logic        search_gathered;

  assign job_start = load_sample_start || group_start;
  assign job_setup = state == SETUP;
  assign search_gathered = !job_sampling && job_search != '0;
  assign job_set_size = search_gathered ? {2'd0, job_search} : job_points;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      job_sampling <= load_sample_start;
      job_points <= point_count;
      job_sample_centroids <= centroid_count;
      job_group_centroids <= group_centroids;
      job_search <= group_search;
      job_radius <= group_radius;
      job_neighbors <= group_k;
      job_point_base <= point_base[31:4];
      job_cent_base <= cent_base;
      job_list_base <= list_base;
    end
    if (job_setup) begin
      job_gathered <= search_gathered;
      job_centroids <= job_sampling ? job_sample_centroids : job_group_centroids;
      job_set_odd <= job_set_size[0];
      job_last_word <= 10'((job_set_size - 12'd1) >> 1);
    end
  end

  // UNIT WIRING
  logic         load_valid;
  logic [9:0]   load_word;
  logic [127:0] load_data;
  logic         fetch_valid;
  logic [10:0]  fetch_index;
  logic         gather_valid;
  logic         gather_busy;
  logic         scan_active;
  logic         scan_valid;
  logic         scan_stop;
  logic         scan_first;
  logic         scan_last;
  logic [9:0]   scan_word;
  logic         scan_pair;
  logic         scan_minimum;
  logic [1:0]   scan_sequence;
  logic         candidate_valid;
  logic         candidate_first;
  logic         candidate_last;
  logic [9:0]   candidate_word;
  logic [1:0]   candidate_match;
  logic         candidate_current;
  logic         chosen_valid;
  logic [10:0]  chosen_index;
  logic         record_open;
  logic [1:0]   record_sequence;
  logic         record_valid;
  logic [511:0] record_data;
  logic [31:0]  record_address;
  logic [1:0]   record_length;
  logic         record_accept;
  logic         store_write;
  logic [8:0]   store_rank;
  logic [10:0]  store_index;
  logic         store_final;
  logic         lookup_valid;
  logic [8:0]   lookup_rank;
  logic         lookup_return;
  logic [10:0]  lookup_index;
  logic         writeback_start;
  logic         writeback_busy;
  logic         beat_valid;
  logic [1:0]   beat_slot;
  logic [127:0] beat_data;
  logic         beat_commit;
  logic [31:0]  beat_address;
  logic [1:0]   beat_length;
  logic         buffer_free;
  logic         burst_done;
  logic         write_idle;

  pca_distance_array u_distance_array (
    .clk               (clk),
    .rst               (rst),
    .job_start         (job_setup),
    .sampling          (job_sampling),
    .search_gathered   (job_gathered),
    .radius            (job_radius),
    .load_valid        (load_valid),
    .load_word         (load_word),
    .load_data         (load_data),
    .fetch_valid       (fetch_valid),
    .fetch_index       (fetch_index),
    .gather_valid      (gather_valid),
    .gather_index      (lookup_index),
    .gather_busy       (gather_busy),
    .scan_valid        (scan_valid),
    .scan_first        (scan_first),
    .scan_last         (scan_last),
    .scan_word         (scan_word),
    .scan_pair         (scan_pair),
    .scan_minimum      (scan_minimum),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_last    (candidate_last),
    .candidate_word    (candidate_word),
    .candidate_match   (candidate_match),
    .candidate_current (candidate_current),
    .chosen_valid      (chosen_valid),
    .chosen_index      (chosen_index)
  );

  pca_neighbor_select u_neighbor_select (
    .clk               (clk),
    .rst               (rst),
    .job_start         (job_setup),
    .neighbor_limit    (job_neighbors),
    .list_base         (job_list_base),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_last    (candidate_last),
    .candidate_word    (candidate_word),
    .candidate_match   (candidate_match),
    .candidate_current (candidate_current),
    .record_open       (record_open),
    .record_sequence   (record_sequence),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_address    (record_address),
    .record_length     (record_length),
    .record_accept     (record_accept)
  );

  pca_centroid_store u_centroid_store (
    .clk             (clk),
    .rst             (rst),
    .write_valid     (store_write),
    .write_rank      (store_rank),
    .write_index     (store_index),
    .write_final     (store_final),
    .lookup_valid    (lookup_valid),
    .lookup_rank     (lookup_rank),
    .lookup_return   (lookup_return),
    .lookup_index    (lookup_index),
    .writeback_start (writeback_start),
    .centroid_count  (job_centroids),
    .cent_base       (job_cent_base),
    .writeback_busy  (writeback_busy),
    .buffer_free     (buffer_free),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .beat_commit     (beat_commit),
    .beat_address    (beat_address),
    .beat_length     (beat_length)
  );

  pca_point_write u_point_write (
    .clk            (clk),
    .rst            (rst),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_address (record_address),
    .record_length  (record_length),
    .record_accept  (record_accept),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_data      (beat_data),
    .beat_commit    (beat_commit),
    .beat_address   (beat_address),
    .beat_length    (beat_length),
    .buffer_free    (buffer_free),
    .burst_done     (burst_done),
    .write_idle     (write_idle),
    .pe_aw_valid    (pe_aw_valid),
    .pe_aw_addr     (pe_aw_addr),
    .pe_aw_len      (pe_aw_len),
    .pe_aw_ready    (pe_aw_ready),
    .pe_w_valid     (pe_w_valid),
    .pe_w_data      (pe_w_data),
    .pe_w_last      (pe_w_last),
    .pe_w_ready     (pe_w_ready),
    .pe_b_valid     (pe_b_valid)
  );

  // POINT LOAD
  // Bursts of up to 16 beats, cut at every 4 KB boundary. Every beat is taken
  // as it arrives, so requests go out without a limit. The length of the next
  // burst is registered, so a request leaves at most every second cycle.
  logic [31:0] request_address;
  logic [10:0] request_left;
  logic [8:0]  request_room;
  logic [4:0]  request_size;
  logic [4:0]  request_burst;
  logic        request_ready;
  logic        request_now;
  logic [9:0]  receive_beat;
  logic        receive_done;

  assign request_room = 9'd256 - {1'b0, request_address[11:4]};
  assign request_now = state == LOAD && request_ready && request_left != '0 && (!rd0_ar_valid || rd0_ar_ready);

  always_comb begin
    request_size = 5'd16;
    if (request_left < 11'd16) begin
      request_size = request_left[4:0];
    end
    if (request_room < {4'd0, request_size}) begin
      request_size = request_room[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd0_ar_valid <= 1'b0;
    end else if (request_now) begin
      rd0_ar_valid <= 1'b1;
    end else if (rd0_ar_ready) begin
      rd0_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    request_burst <= request_size;
    if (job_setup) begin
      request_address <= {job_point_base, 4'd0};
      request_left <= 11'((job_points + 12'd1) >> 1);
      request_ready <= 1'b0;
    end else if (request_now) begin
      request_left <= request_left - {6'd0, request_burst};
      request_address <= request_address + {23'd0, request_burst, 4'd0};
      request_ready <= 1'b0;
      rd0_ar_addr <= request_address;
      rd0_ar_len <= {3'd0, request_burst - 5'd1};
    end else begin
      request_ready <= 1'b1;
    end
  end

  // A beat goes straight into the write register of the coordinate banks.
  assign load_valid = rd0_r_valid && rd0_r_ready;
  assign load_word = receive_beat;
  assign load_data = rd0_r_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd0_r_ready <= 1'b0;
    end else if (job_setup && job_sampling) begin
      rd0_r_ready <= 1'b1;
    end else if (load_valid && receive_beat == job_last_word) begin
      rd0_r_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_setup) begin
      receive_beat <= '0;
      receive_done <= 1'b0;
    end else if (load_valid) begin
      receive_beat <= receive_beat + 10'd1;
      receive_done <= receive_beat == job_last_word;
    end
  end

  // SCAN ISSUE
  logic [9:0]  iteration;
  logic [2:0]  gap;
  logic [9:0]  chosen_rank;
  logic        final_choice;
  logic        group_begin;
  logic [9:0]  lookup_count;
  logic        lookup_pending;
  logic        index_ready;
  logic [10:0] centroid_index;
  logic [9:0]  centroids_started;
  logic [1:0]  records_open;
  logic [9:0]  gather_count;

  // The selector may still be on the record before the current one when a
  // scan starts, so scans and records are told apart by a two-bit number.
  assign scan_stop = !job_sampling && record_sequence == scan_sequence && !record_open;
  assign scan_valid = scan_active && !scan_stop;
  assign scan_first = scan_word == '0;
  assign scan_last = scan_word == job_last_word;
  assign scan_pair = !(job_set_odd && scan_last);
  assign scan_minimum = job_sampling && iteration != 10'd1;
  assign final_choice = chosen_valid && chosen_rank == job_centroids - 10'd1;

  // A centroid starts once its index is known, the last scan has issued its
  // final word and at most the record before it is still being written.
  assign group_begin = state == GROUP && index_ready && !scan_active && records_open != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      gap <= '0;
    end else if (state == SAMPLE_START) begin
      scan_active <= job_centroids != 10'd1;
    end else if (group_begin) begin
      scan_active <= 1'b1;
    end else if (scan_valid && scan_last || scan_active && scan_stop) begin
      scan_active <= 1'b0;
      if (job_sampling && iteration != job_centroids - 10'd1) begin
        gap <= SAMPLE_GAP;
      end
    end else if (gap != '0) begin
      gap <= gap - 3'd1;
      scan_active <= gap == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_setup) begin
      scan_sequence <= '0;
    end else if (group_begin) begin
      scan_sequence <= scan_sequence + 2'd1;
    end
    if (state == SAMPLE_START || group_begin || gap == 3'd1) begin
      scan_word <= '0;
    end else if (scan_valid) begin
      scan_word <= scan_word + 10'd1;
    end
    if (state == SAMPLE_START) begin
      iteration <= 10'd1;
    end else if (gap == 3'd1) begin
      iteration <= iteration + 10'd1;
    end
    if (state == SAMPLE_START) begin
      chosen_rank <= 10'd1;
    end else if (chosen_valid) begin
      chosen_rank <= chosen_rank + 10'd1;
    end
  end

  assign fetch_valid = state == SAMPLE_START || group_begin;
  assign fetch_index = state == SAMPLE_START ? 11'd0 : centroid_index;

  assign store_write = state == SAMPLE_START || chosen_valid;
  assign store_rank = state == SAMPLE_START ? 9'd0 : chosen_rank[8:0];
  assign store_index = state == SAMPLE_START ? 11'd0 : chosen_index;
  assign store_final = state == SAMPLE_START ? job_centroids == 10'd1 : final_choice;

  // CENTROID LOOKUP
  assign lookup_valid = state == GATHER ? lookup_count != job_search
                                        : state == GROUP && !index_ready && !lookup_pending && lookup_count != job_centroids;
  assign lookup_rank = lookup_count[8:0];
  assign gather_valid = state == GATHER && lookup_return;

  always_ff @(posedge clk) begin
    if (job_setup || state == GATHER && gather_count == job_search && !gather_busy) begin
      lookup_count <= '0;
      lookup_pending <= 1'b0;
      index_ready <= 1'b0;
    end else begin
      if (lookup_valid) begin
        lookup_count <= lookup_count + 10'd1;
        lookup_pending <= state == GROUP;
      end
      if (state == GROUP && lookup_return) begin
        lookup_pending <= 1'b0;
        index_ready <= 1'b1;
        centroid_index <= lookup_index;
      end else if (group_begin) begin
        index_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_setup) begin
      gather_count <= '0;
    end else if (gather_valid) begin
      gather_count <= gather_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_setup) begin
      centroids_started <= '0;
      records_open <= '0;
    end else begin
      if (group_begin) begin
        centroids_started <= centroids_started + 10'd1;
      end
      if (group_begin && !burst_done) begin
        records_open <= records_open + 2'd1;
      end else if (burst_done && !group_begin && !job_sampling) begin
        records_open <= records_open - 2'd1;
      end
    end
  end

  // JOB CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      point_busy <= 1'b0;
      point_done <= 1'b0;
      writeback_start <= 1'b0;
    end else begin
      point_done <= 1'b0;
      writeback_start <= 1'b0;
      case (state)
        IDLE: begin
          if (job_start) begin
            state <= SETUP;
            point_busy <= 1'b1;
          end
        end
        SETUP: begin
          if (job_sampling) begin
            state <= LOAD;
          end else if (search_gathered) begin
            state <= GATHER;
          end else begin
            state <= GROUP;
          end
        end
        LOAD: begin
          if (receive_done) begin
            state <= SAMPLE_START;
          end
        end
        SAMPLE_START: begin
          if (job_centroids == 10'd1) begin
            state <= STORE;
            writeback_start <= 1'b1;
          end else begin
            state <= SAMPLE;
          end
        end
        SAMPLE: begin
          if (final_choice) begin
            state <= STORE;
            writeback_start <= 1'b1;
          end
        end
        STORE: begin
          if (!writeback_start && !writeback_busy) begin
            state <= FINISH;
          end
        end
        GATHER: begin
          if (gather_count == job_search && !gather_busy) begin
            state <= GROUP;
          end
        end
        GROUP: begin
          if (centroids_started == job_centroids && !scan_active && records_open == '0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (write_idle) begin
            state <= IDLE;
            point_busy <= 1'b0;
            point_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SAMPLING COUNTER
  logic sample_timing;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_timing <= 1'b0;
      perf_sample_cycles <= '0;
    end else if (job_setup && job_sampling) begin
      sample_timing <= 1'b0;
      perf_sample_cycles <= '0;
    end else begin
      if (state == SAMPLE && scan_valid && scan_first && iteration == 10'd1) begin
        sample_timing <= 1'b1;
      end else if (final_choice) begin
        sample_timing <= 1'b0;
      end
      if (sample_timing) begin
        perf_sample_cycles <= perf_sample_cycles + 32'd1;
      end
    end
  end

  // CHECKS
  // Bursts are cut by the same rule on the return side, so every last flag
  // must fall where that rule puts it.
  logic [3:0]  receive_in_burst;
  logic [31:0] receive_address;
  logic        receive_expect_last;

  assign receive_expect_last = receive_beat == job_last_word
                               || receive_address[11:4] == 8'hff
                               || receive_in_burst == 4'd15;

  always_ff @(posedge clk) begin
    if (job_setup) begin
      receive_in_burst <= '0;
      receive_address <= {job_point_base, 4'd0};
    end else if (load_valid) begin
      receive_in_burst <= rd0_r_last ? 4'd0 : receive_in_burst + 4'd1;
      receive_address <= receive_address + 32'd16;
    end
  end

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
      assert (!load_valid || rd0_r_last == receive_expect_last);
      assert (!load_sample_start || point_base[3:0] == '0 && cent_base[3:0] == '0);
      assert (!group_start || list_base[5:0] == '0);
      assert (!job_start || state == IDLE);
      assert (!(fetch_valid && scan_valid));
      assert (!(burst_done && state == GROUP) || records_open != '0);
    end
  end

endmodule
