// Shared requantizer that rounds, shifts and clamps each column's group sums into output words.
module pca_cluster_requant #(
  parameter int COLUMNS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [4:0] shift,
  input  logic start,
  input  logic [3:0] start_group,
  input  logic start_parity,
  input  logic [3:0] start_count,
  input  logic start_batch_end,
  input  logic [COLUMNS-1:0][95:0] hold_sums,
  input  logic [1:0][7:0][3:0] vector_set,
  output logic write_valid,
  output logic [6:0] write_address,
  output logic [63:0] write_data,
  output logic batch_done,
  output logic batch_done_parity,
  output logic [3:0] batch_done_count,
  output logic idle
);

  // COLUMN WALK
  logic job_active;
  logic [2:0] job_column;
  logic [3:0] job_count;
  logic [3:0] job_group;
  logic job_parity;
  logic job_batch_end;
  logic job_last_column;

  assign job_last_column = {1'b0, job_column} == job_count - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
    end else if (start) begin
      job_active <= 1'b1;
    end else if (job_active && job_last_column) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_column <= '0;
      job_count <= start_count;
      job_group <= start_group;
      job_parity <= start_parity;
      job_batch_end <= start_batch_end;
    end else if (job_active) begin
      job_column <= job_column + 3'd1;
    end
  end

  // SELECT
  logic [95:0] column_sums;

  always_comb begin
    column_sums = hold_sums[0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (job_column == 3'(column)) begin
        column_sums = hold_sums[column];
      end
    end
  end

  typedef struct packed {
    logic valid;
    logic [2:0] column;
    logic [3:0] group;
    logic parity;
    logic batch_done;
    logic [3:0] count;
  } stage_t;

  stage_t select_stage;
  stage_t round_stage;
  stage_t clamp_stage;
  logic [3:0][23:0] selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_stage.valid <= 1'b0;
      round_stage.valid <= 1'b0;
      clamp_stage.valid <= 1'b0;
    end else begin
      select_stage.valid <= job_active;
      round_stage.valid <= select_stage.valid;
      clamp_stage.valid <= round_stage.valid;
    end
  end

  always_ff @(posedge clk) begin
    select_stage.column <= job_column;
    select_stage.group <= job_group;
    select_stage.parity <= job_parity;
    select_stage.batch_done <= job_batch_end & job_last_column;
    select_stage.count <= job_count;
    round_stage.column <= select_stage.column;
    round_stage.group <= select_stage.group;
    round_stage.parity <= select_stage.parity;
    round_stage.batch_done <= select_stage.batch_done;
    round_stage.count <= select_stage.count;
    clamp_stage.column <= round_stage.column;
    clamp_stage.group <= round_stage.group;
    clamp_stage.parity <= round_stage.parity;
    clamp_stage.batch_done <= round_stage.batch_done;
    clamp_stage.count <= round_stage.count;
    selected <= column_sums;
  end

  // ROUND
  // The round is added in 25 bits so that a sum near the positive limit cannot wrap.
  logic [23:0] round_value;
  logic [3:0][24:0] rounded;

  always_ff @(posedge clk) begin
    round_value <= (shift == 5'd0) ? 24'd0 : 24'd1 << (shift - 5'd1);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rounded[lane] <= {selected[lane][23], selected[lane]} + {1'b0, round_value};
    end
  end

  // SHIFT AND CLAMP
  logic [3:0][24:0] shifted;
  logic [3:0][7:0] clamped;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      shifted[lane] = $signed(rounded[lane]) >>> shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (shifted[lane][24]) begin
        clamped[lane] <= 8'd0;
      end else if (|shifted[lane][23:7]) begin
        clamped[lane] <= 8'd127;
      end else begin
        clamped[lane] <= {1'b0, shifted[lane][6:0]};
      end
    end
  end

  // PACK AND WRITE
  // Even groups are parked per column because a buffer word holds two groups.
  logic [COLUMNS-1:0][31:0] even_bytes;
  logic [3:0] write_vector;

  assign write_vector = vector_set[clamp_stage.parity][clamp_stage.column];

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (clamp_stage.valid && !clamp_stage.group[0] && clamp_stage.column == 3'(column)) begin
        even_bytes[column] <= clamped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      batch_done <= 1'b0;
    end else begin
      write_valid <= clamp_stage.valid & clamp_stage.group[0];
      batch_done <= clamp_stage.valid & clamp_stage.batch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_stage.valid && clamp_stage.group[0]) begin
      write_address <= {write_vector, clamp_stage.group[3:1]};
      write_data <= {clamped, even_bytes[clamp_stage.column]};
    end
    batch_done_parity <= clamp_stage.parity;
    batch_done_count <= clamp_stage.count;
  end

  assign idle = !job_active && !select_stage.valid && !round_stage.valid && !clamp_stage.valid
                && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && job_active && !job_last_column));
    end
  end

endmodule
