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
  input  logic [15:0] feature_ready,
  output logic form_take,
  output logic load_read,
  output logic load_parity,
  output logic [4:0] load_address,
  output logic weight_read,
  output logic [7:0] weight_address,
  input  logic [63:0] weight_data,
  output logic alloc_request,
  input  logic alloc_grant,
  input  logic [3:0] alloc_vector,
  output logic [63:0] vector_set,
  input  logic batch_done,
  input  logic batch_done_parity,
  output logic [COLUMNS-1:0] column_load,
  output logic [1:0] column_load_word,
  output logic column_valid,
  output logic [4:0] column_select_index,
  output logic column_last,
  output logic [31:0] column_weights,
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
  // A short batch closes only when the columns would otherwise wait, which lets late items join.
  logic [7:0] form_mask;
  logic form_ready;
  logic near_end;

  assign form_mask = 8'((9'd1 << form_count) - 9'd1);
  assign form_ready = form_count != 4'd0
                      && (feature_ready[{form_parity, 3'b000} +: 8] & form_mask) == form_mask;
  assign near_end = run ? issue_last_group : weights_ready;
  assign form_take = !load_busy && form_ready
                     && (form_count == 4'(COLUMNS) || (!real_waiting && near_end));

  // COLUMN REGISTER LOADS
  // The next batch loads behind the running one. A word is overwritten only after the running
  // batch has selected its last byte in the final group.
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
    logic [2:0] column;
    logic [1:0] word;
  } load_stage_t;

  logic [2:1] load_valid;
  load_stage_t load_d1;
  load_stage_t load_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[1], load_read};
    end
  end

  always_ff @(posedge clk) begin
    load_d1.column <= load_column;
    load_d1.word <= load_word;
    load_d2 <= load_d1;
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_load[column] = load_valid[2] && load_d2.column == 3'(column);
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
    for (int place = 0; place < 16; place++) begin
      if (alloc_grant && {load_parity, alloc_count[2:0]} == 4'(place)) begin
        vector_set[4*place +: 4] <= alloc_vector;
      end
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
  // Stages are named by the column step they feed: weight read wait, select, multiply, product add
  // and accumulate.
  typedef struct packed {
    logic last;
    logic [3:0] group;
    logic parity;
    logic [3:0] count;
    logic batch_end;
  } mac_stage_t;

  logic [5:1] stage_valid;
  logic [4:0] read_input;
  logic [4:0] select_input;
  mac_stage_t read_stage;
  mac_stage_t select_stage;
  mac_stage_t multiply_stage;
  mac_stage_t product_stage;
  mac_stage_t accumulate_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_input <= issue_input;
    select_input <= read_input;
    read_stage.last <= issue_group_end;
    read_stage.group <= issue_group;
    read_stage.parity <= issue_parity;
    read_stage.count <= issue_count;
    read_stage.batch_end <= issue_batch_end;
    select_stage <= read_stage;
    multiply_stage <= select_stage;
    product_stage <= multiply_stage;
    accumulate_stage <= product_stage;
  end

  // A weight word holds the pair of inputs that starts on an even step.
  always_ff @(posedge clk) begin
    column_weights <= select_input[0] ? weight_data[63:32] : weight_data[31:0];
  end

  assign column_valid = stage_valid[2];
  assign column_select_index = select_input;
  assign column_last = select_stage.last;

  assign requant_start = stage_valid[5] && accumulate_stage.last;
  assign requant_group = accumulate_stage.group;
  assign requant_parity = accumulate_stage.parity;
  assign requant_count = accumulate_stage.count;
  assign requant_batch_end = accumulate_stage.batch_end;

  assign computing = run || stage_valid != 5'b00000;
  assign idle = !computing && !load_busy && busy == 2'b00;

`ifdef SYNTHESIS
  // Synthesis reads the checks in their first form, which keeps the
  // signed-off netlist exactly as it is.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy[load_parity]));
      assert (!(alloc_request && alloc_grant && alloc_count >= 4'(COLUMNS)));
    end
  end
`else
  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset has arrived. They are
  // disarmed again when the cluster's reset port falls, since the first edge
  // after its clock starts again finds the registers as they were (pca_cluster,
  // Boundary registers); the upward name serves simulation only, and two
  // blocks write the flag.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(negedge pca_cluster.rst_n) begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(start && busy[load_parity]));
      assert (!(alloc_request && alloc_grant && alloc_count >= 4'(COLUMNS)));
    end
  end
`endif

endmodule
