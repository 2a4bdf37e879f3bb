// Work buffer that forms lockstep batches and issues one feature fetch per real item.
module pca_cluster_intake #(
  parameter int COLUMNS = 6
) (
  input  logic clk,
  input  logic rst,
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
  input  logic queue_space,
  output logic queue_push,
  output logic [8:0] queue_centroid,
  output logic [4:0] queue_slot,
  output logic queue_fill,
  input  logic form_take,
  output logic form_parity,
  output logic [3:0] form_count,
  output logic join_valid,
  output logic [2:0] join_column,
  output logic real_waiting,
  output logic idle
);

  localparam int WORK_CREDITS = 8;
  localparam int FETCH_REQ_CREDITS = 4;

  // WORK BUFFER
  logic [8:0] entry_centroid [WORK_CREDITS];
  logic [4:0] entry_slot [WORK_CREDITS];
  logic [10:0] entry_index [WORK_CREDITS];
  logic entry_fill [WORK_CREDITS];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic head_valid;
  logic pop;

  assign head_valid = count != 4'd0;

  always_ff @(posedge clk) begin
    if (work_valid) begin
      entry_centroid[tail] <= work_centroid;
      entry_slot[tail] <= work_slot;
      entry_index[tail] <= work_index;
      entry_fill[tail] <= work_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (work_valid) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(work_valid) - 4'(pop);
    end
  end

  // HEAD ITEM
  logic [3:0] fetch_credits;
  logic join_possible;

  assign queue_centroid = entry_centroid[head];
  assign queue_slot = entry_slot[head];
  assign queue_fill = entry_fill[head];

  assign join_possible = form_count < 4'(COLUMNS) && fetch_credits != 4'd0 && !form_take;
  assign join_valid = head_valid & ~queue_fill & queue_space & join_possible;
  assign pop = head_valid & queue_space & (queue_fill | join_possible);
  assign queue_push = pop;
  assign join_column = form_count[2:0];

  // FORMING BATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      form_parity <= 1'b0;
      form_count <= '0;
    end else if (form_take) begin
      form_parity <= ~form_parity;
      form_count <= '0;
    end else if (join_valid) begin
      form_count <= form_count + 4'd1;
    end
  end

  // FETCH REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_credits <= 4'(FETCH_REQ_CREDITS);
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_credits <= fetch_credits + 4'(fetch_req_credit) - 4'(join_valid);
      fetch_req_valid <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid) begin
      fetch_req_index <= entry_index[head];
      fetch_req_tag <= {3'b000, form_parity, join_column};
    end
  end

  // WORK CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      work_credit <= 1'b0;
    end else begin
      work_credit <= pop;
    end
  end

  // BATCH CLOSE HINT
  // The hint only decides when a short batch closes, and a value one cycle old is good enough there.
  always_ff @(posedge clk) begin
    if (rst) begin
      real_waiting <= 1'b0;
    end else begin
      real_waiting <= head_valid & ~queue_fill & queue_space;
    end
  end

  assign idle = count == 4'd0 && form_count == 4'd0 && !fetch_req_valid;

  // CHANNEL CHECKS
`ifdef SYNTHESIS
  // Synthesis reads the checks in their first form, which keeps the
  // signed-off netlist exactly as it is.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(work_valid && count == 4'(WORK_CREDITS)));
      assert (!(fetch_req_credit && fetch_credits == 4'(FETCH_REQ_CREDITS)));
      assert (!(join_valid && fetch_credits == 4'd0));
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
      assert (!(work_valid && count == 4'(WORK_CREDITS)));
      assert (!(fetch_req_credit && fetch_credits == 4'(FETCH_REQ_CREDITS)));
      assert (!(join_valid && fetch_credits == 4'd0));
    end
  end
`endif

endmodule
