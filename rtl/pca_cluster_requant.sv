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
  input  logic [96*COLUMNS-1:0] hold_sums,
  input  logic [63:0] vector_set,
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
    column_sums = hold_sums[95:0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (job_column == 3'(column)) begin
        column_sums = hold_sums[96*column +: 96];
      end
    end
  end

  typedef struct packed {
    logic [2:0] column;
    logic [3:0] group;
    logic parity;
    logic batch_done;
    logic [3:0] count;
  } stage_t;

  logic select_valid;
  logic round_valid;
  logic clamp_valid;
  stage_t select_stage;
  stage_t round_stage;
  stage_t clamp_stage;
  logic [95:0] selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      round_valid <= 1'b0;
      clamp_valid <= 1'b0;
    end else begin
      select_valid <= job_active;
      round_valid <= select_valid;
      clamp_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_stage.column <= job_column;
    select_stage.group <= job_group;
    select_stage.parity <= job_parity;
    select_stage.batch_done <= job_batch_end & job_last_column;
    select_stage.count <= job_count;
    round_stage <= select_stage;
    clamp_stage <= round_stage;
    selected <= column_sums;
  end

  // ROUND
  // The round is added in 25 bits so that a sum near the positive limit cannot wrap.
  logic [23:0] round_value;
  logic [99:0] rounded;

  always_ff @(posedge clk) begin
    round_value <= (shift == 5'd0) ? 24'd0 : 24'd1 << (shift - 5'd1);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rounded[25*lane +: 25] <= {selected[24*lane+23], selected[24*lane +: 24]} + {1'b0, round_value};
    end
  end

  // SHIFT AND CLAMP
  logic [99:0] shifted;
  logic [31:0] clamped;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      shifted[25*lane +: 25] = $signed(rounded[25*lane +: 25]) >>> shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (shifted[25*lane+24]) begin
        clamped[8*lane +: 8] <= 8'd0;
      end else if (|shifted[25*lane+7 +: 17]) begin
        clamped[8*lane +: 8] <= 8'd127;
      end else begin
        clamped[8*lane +: 8] <= {1'b0, shifted[25*lane +: 7]};
      end
    end
  end

  // PACK AND WRITE
  // Even groups are parked per column because a buffer word holds two groups.
  logic [32*COLUMNS-1:0] even_bytes;
  logic [3:0] write_vector;

  assign write_vector = vector_set[{clamp_stage.parity, clamp_stage.column, 2'b00} +: 4];

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (clamp_valid && !clamp_stage.group[0] && clamp_stage.column == 3'(column)) begin
        even_bytes[32*column +: 32] <= clamped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      batch_done <= 1'b0;
    end else begin
      write_valid <= clamp_valid & clamp_stage.group[0];
      batch_done <= clamp_valid & clamp_stage.batch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_valid && clamp_stage.group[0]) begin
      write_address <= {write_vector, clamp_stage.group[3:1]};
      write_data <= {clamped, even_bytes[32*clamp_stage.column +: 32]};
    end
    batch_done_parity <= clamp_stage.parity;
    batch_done_count <= clamp_stage.count;
  end

  assign idle = !job_active && !select_valid && !round_valid && !clamp_valid
                && !write_valid;

`ifdef SYNTHESIS
  // Synthesis reads the checks in their first form, which keeps the
  // signed-off netlist exactly as it is.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && job_active && !job_last_column));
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
      assert (!(start && job_active && !job_last_column));
    end
  end
`endif

endmodule
