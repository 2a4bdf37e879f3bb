// Batch sequencer: closes batches, loads column registers and steps the weight broadcast.
module pca_cluster_sequencer #(
  parameter int COLUMNS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] feature_word_last,
  input  logic [4:0] input_last,
  input  logic [3:0] group_last,
  input  logic [7:0] weight_beats_needed,
  input  logic [7:0] weight_beats,
  input  logic [3:0] form_count,
  input  logic form_parity,
  input  logic real_waiting,
  input  logic [1:0][7:0] feature_ready,
  output logic form_take,
  output logic load_read,
  output logic load_parity,
  output logic [4:0] load_address,
  output logic weight_read,
  output logic [7:0] weight_address,
  output logic alloc_request,
  input  logic alloc_grant,
  input  logic [3:0] alloc_vector,
  output logic [1:0][7:0][3:0] vector_set,
  input  logic batch_done,
  input  logic batch_done_parity,
  output logic [COLUMNS-1:0] column_load,
  output logic [1:0] column_load_word,
  output logic column_valid,
  output logic [4:0] column_select_index,
  output logic column_first,
  output logic column_last,
  output logic requant_start,
  output logic [3:0] requant_group,
  output logic requant_parity,
  output logic [3:0] requant_count,
  output logic requant_batch_end,
  output logic computing,
  output logic idle
);

  logic weights_ready;

  assign weights_ready = weight_beats >= weight_beats_needed;

  // ISSUE STATE
  logic run;
  logic issue_parity;
  logic [3:0] issue_count;
  logic [3:0] issue_group;
  logic [4:0] issue_input;
  logic [8:0] issue_step;
  logic issue_valid;
  logic issue_group_end;
  logic issue_batch_end;
  logic issue_last_group;
  logic start;

  assign issue_group_end = issue_input == input_last;
  assign issue_last_group = issue_group == group_last;
  assign issue_batch_end = issue_group_end & issue_last_group;

  // LOADER STATE
  logic load_busy;
  logic [3:0] load_count;
  logic load_wait;
  logic [1:0] load_word;
  logic [2:0] load_column;
  logic load_reads_done;
  logic [3:0] word_loaded;
  logic [3:0] alloc_count;
  logic alloc_done;
  logic load_started;
  logic loader_is_issuing;
  logic word_free;

  assign alloc_done = alloc_count == load_count;
  assign loader_is_issuing = load_busy & load_started;

  // BATCH CLOSE
  // A short batch closes only when the columns would otherwise wait, so that late items still join.
  logic [7:0] form_mask;
  logic form_ready;
  logic near_end;

  assign form_mask = 8'((9'd1 << form_count) - 9'd1);
  assign form_ready = form_count != 4'd0 && (feature_ready[form_parity] & form_mask) == form_mask;
  assign near_end = run ? issue_last_group : weights_ready;
  assign form_take = !load_busy && form_ready
                     && (form_count == 4'(COLUMNS) || (!real_waiting && near_end));

  // COLUMN REGISTER LOADS
  // A word of the running batch is overwritten only after its last byte has been selected in
  // the final group, so the next batch loads behind the running one.
  assign word_free = !load_wait
                     || (issue_valid && issue_last_group && issue_input >= {load_word, 3'b111});
  assign load_read = load_busy && !load_reads_done && word_free;
  assign load_address = {load_column, load_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
      load_wait <= 1'b0;
    end else if (form_take) begin
      load_busy <= 1'b1;
      load_wait <= run && !(issue_valid && issue_batch_end);
    end else begin
      if (load_busy && load_reads_done && alloc_done && load_started) begin
        load_busy <= 1'b0;
      end
      if (issue_valid && issue_batch_end) begin
        load_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_started <= 1'b0;
    end else if (form_take) begin
      load_parity <= form_parity;
      load_count <= form_count;
      load_word <= '0;
      load_column <= '0;
      load_reads_done <= 1'b0;
      word_loaded <= '0;
      load_started <= 1'b0;
    end else begin
      if (load_read) begin
        if ({1'b0, load_column} == load_count - 4'd1) begin
          load_column <= '0;
          word_loaded[load_word] <= 1'b1;
          if (load_word == feature_word_last) begin
            load_reads_done <= 1'b1;
          end else begin
            load_word <= load_word + 2'd1;
          end
        end else begin
          load_column <= load_column + 3'd1;
        end
      end
      if (start) begin
        load_started <= 1'b1;
      end
    end
  end

  typedef struct packed {
    logic valid;
    logic [2:0] column;
    logic [1:0] word;
  } load_stage_t;

  load_stage_t load_d1;
  load_stage_t load_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_d1.valid <= 1'b0;
      load_d2.valid <= 1'b0;
    end else begin
      load_d1.valid <= load_read;
      load_d2.valid <= load_d1.valid;
    end
  end

  always_ff @(posedge clk) begin
    load_d1.column <= load_column;
    load_d1.word <= load_word;
    load_d2.column <= load_d1.column;
    load_d2.word <= load_d1.word;
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_load[column] = load_d2.valid && load_d2.column == 3'(column);
    end
  end

  assign column_load_word = load_d2.word;

  // OUTPUT VECTORS
  // Vectors of a batch are taken only once the batch two back, which shares its vector set,
  // has written its last group.
  logic [1:0] busy;

  assign alloc_request = load_busy && !alloc_done && (!busy[load_parity] || load_started);

  always_ff @(posedge clk) begin
    if (form_take) begin
      alloc_count <= '0;
    end else if (alloc_grant) begin
      alloc_count <= alloc_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      vector_set[load_parity][alloc_count[2:0]] <= alloc_vector;
    end
  end

  // ISSUE
  // Group 0 waits for each word of the column registers and group 1 for the batch's vectors.
  assign issue_valid = run
                       && (!loader_is_issuing
                           || ((issue_group != 4'd0 || word_loaded[issue_input[4:3]])
                               && (issue_group == 4'd0 || alloc_done)));
  assign start = load_busy && !load_started && word_loaded[0] && weights_ready
                 && (!run || (issue_valid && issue_batch_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (issue_valid && issue_batch_end) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_parity <= load_parity;
      issue_count <= load_count;
      issue_group <= '0;
      issue_input <= '0;
      issue_step <= '0;
    end else if (issue_valid) begin
      issue_step <= issue_step + 9'd1;
      if (issue_group_end) begin
        issue_input <= '0;
        issue_group <= issue_group + 4'd1;
      end else begin
        issue_input <= issue_input + 5'd1;
      end
    end
  end

  assign weight_read = issue_valid && !issue_step[0];
  assign weight_address = issue_step[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (start && load_parity == parity[0]) begin
          busy[parity] <= 1'b1;
        end else if (batch_done && batch_done_parity == parity[0]) begin
          busy[parity] <= 1'b0;
        end
      end
    end
  end

  // MAC PIPELINE
  typedef struct packed {
    logic valid;
    logic [4:0] input_index;
    logic first;
    logic last;
    logic [3:0] group;
    logic parity;
    logic [3:0] count;
    logic batch_end;
  } mac_stage_t;

  mac_stage_t stage [1:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 1; index <= 5; index++) begin
        stage[index].valid <= 1'b0;
      end
    end else begin
      stage[1].valid <= issue_valid;
      for (int index = 2; index <= 5; index++) begin
        stage[index].valid <= stage[index - 1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1].input_index <= issue_input;
    stage[1].first <= issue_input == 5'd0;
    stage[1].last <= issue_group_end;
    stage[1].group <= issue_group;
    stage[1].parity <= issue_parity;
    stage[1].count <= issue_count;
    stage[1].batch_end <= issue_batch_end;
    for (int index = 2; index <= 5; index++) begin
      stage[index].input_index <= stage[index - 1].input_index;
      stage[index].first <= stage[index - 1].first;
      stage[index].last <= stage[index - 1].last;
      stage[index].group <= stage[index - 1].group;
      stage[index].parity <= stage[index - 1].parity;
      stage[index].count <= stage[index - 1].count;
      stage[index].batch_end <= stage[index - 1].batch_end;
    end
  end

  assign column_valid = stage[2].valid;
  assign column_select_index = stage[2].input_index;
  assign column_first = stage[2].first;
  assign column_last = stage[2].last;

  assign requant_start = stage[5].valid && stage[5].last;
  assign requant_group = stage[5].group;
  assign requant_parity = stage[5].parity;
  assign requant_count = stage[5].count;
  assign requant_batch_end = stage[5].batch_end;

  assign computing = run || stage[1].valid || stage[2].valid || stage[3].valid || stage[4].valid
                     || stage[5].valid;
  assign idle = !computing && !load_busy && busy == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy[load_parity]));
      assert (!(alloc_request && alloc_grant && alloc_count >= 4'(COLUMNS)));
    end
  end

endmodule
