// Output buffer and write-back in item arrival order, keeping slot 0 for its filling slots.
module pca_cluster_writeback #(
  parameter int COLUMNS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] vector_beat_last,
  input  logic queue_push,
  input  logic [8:0] queue_centroid,
  input  logic [4:0] queue_slot,
  input  logic queue_fill,
  output logic queue_space,
  input  logic alloc_request,
  output logic alloc_grant,
  output logic [3:0] alloc_vector,
  input  logic batch_done,
  input  logic [3:0] batch_done_count,
  input  logic write_valid,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  output logic wb_valid,
  output logic [8:0] wb_centroid,
  output logic [4:0] wb_slot,
  output logic [1:0] wb_beat,
  output logic [127:0] wb_data,
  input  logic wb_credit,
  output logic idle
);

  // Two batches and their fill runs fit in 16 entries up to six columns.
  localparam int QUEUE_DEPTH = COLUMNS > 6 ? 32 : 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int WB_CREDITS = 8;

  // ITEM QUEUE
  // A run of filling slots of one centroid shares a single entry.
  logic [8:0] entry_centroid [QUEUE_DEPTH];
  logic [4:0] entry_first_slot [QUEUE_DEPTH];
  logic [4:0] entry_last_slot [QUEUE_DEPTH];
  logic entry_fill [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] head;
  logic [QUEUE_BITS-1:0] tail;
  logic [QUEUE_BITS-1:0] tail_previous;
  logic [QUEUE_BITS:0] count;
  logic take;
  logic extend;
  logic push_new;
  logic last_fill;                   // copy of the newest entry
  logic [8:0] last_centroid;
  logic [4:0] last_slot;

  // The newest entry is extended only while an older entry shields it from a take in the same cycle.
  assign tail_previous = tail - 1'b1;
  assign queue_space = count != (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign extend = queue_push && queue_fill && count > (QUEUE_BITS + 1)'(1) && last_fill
                  && last_centroid == queue_centroid && last_slot + 5'd1 == queue_slot;
  assign push_new = queue_push && !extend;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      last_fill <= queue_fill;
      last_centroid <= queue_centroid;
      last_slot <= queue_slot;
    end
  end

  // The tail slot is free and is written on every push to keep its enables clear of the extend compare.
  always_ff @(posedge clk) begin
    if (queue_push) begin
      entry_centroid[tail] <= queue_centroid;
      entry_first_slot[tail] <= queue_slot;
      entry_last_slot[tail] <= queue_slot;
      entry_fill[tail] <= queue_fill;
    end
    if (extend) begin
      entry_last_slot[tail_previous] <= queue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push_new) begin
        tail <= tail + 1'b1;
      end
      if (take) begin
        head <= head + 1'b1;
      end
      count <= count + (QUEUE_BITS + 1)'(push_new) - (QUEUE_BITS + 1)'(take);
    end
  end

  // VECTOR POOL
  logic [15:0] free;
  logic release_valid;
  logic [3:0] release_vector;

  always_comb begin
    alloc_vector = '0;
    for (int vector = 15; vector >= 0; vector--) begin
      if (free[vector]) begin
        alloc_vector = 4'(vector);
      end
    end
  end

  assign alloc_grant = alloc_request && free != 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else begin
      for (int vector = 0; vector < 16; vector++) begin
        if (alloc_grant && alloc_vector == 4'(vector)) begin
          free[vector] <= 1'b0;
        end else if (release_valid && release_vector == 4'(vector)) begin
          free[vector] <= 1'b1;
        end
      end
    end
  end

  // Vectors are handed out in real-item order and a FIFO maps each real item to its vector.
  logic [3:0] order_vector [16];
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] completed;
  logic take_real;

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      order_vector[order_tail] <= alloc_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      completed <= '0;
    end else begin
      if (alloc_grant) begin
        order_tail <= order_tail + 4'd1;
      end
      if (take_real) begin
        order_head <= order_head + 4'd1;
      end
      completed <= completed + (batch_done ? 5'(batch_done_count) : 5'd0) - 5'(take_real);
    end
  end

  // WRITE-BACK ENGINE
  logic active;
  logic [8:0] item_centroid;
  logic [4:0] item_slot;
  logic [4:0] item_last_slot;
  logic item_fill;
  logic [3:0] item_vector;
  logic [1:0] item_beat;
  logic item_half;
  logic retained_valid;
  logic [3:0] retained_vector;
  logic [3:0] wb_credits;
  logic read_issue;
  logic vector_end;
  logic item_done;

  assign take = !active && count != '0 && (entry_fill[head] || completed != 5'd0);
  assign take_real = take && !entry_fill[head];
  assign read_issue = active && !write_valid && (item_half || wb_credits != 4'd0);
  assign vector_end = read_issue && item_half && item_beat == vector_beat_last;
  assign item_done = vector_end && item_slot == item_last_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end else if (item_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      item_centroid <= entry_centroid[head];
      item_slot <= entry_first_slot[head];
      item_last_slot <= entry_last_slot[head];
      item_fill <= entry_fill[head];
      item_vector <= entry_fill[head] ? retained_vector : order_vector[order_head];
      item_beat <= '0;
      item_half <= 1'b0;
    end else if (read_issue) begin
      item_half <= ~item_half;
      if (item_half) begin
        item_beat <= item_beat + 2'd1;
      end
      if (vector_end) begin
        item_beat <= '0;
        item_slot <= item_slot + 5'd1;
      end
    end
  end

  // Slot 0 stays in the buffer until the next centroid's slot 0 has been sent.
  always_comb begin
    release_valid = 1'b0;
    release_vector = item_vector;
    if (item_done && !item_fill) begin
      if (item_slot != 5'd0) begin
        release_valid = 1'b1;
      end else if (retained_valid) begin
        release_valid = 1'b1;
        release_vector = retained_vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retained_valid <= 1'b0;
    end else if (item_done && !item_fill && item_slot == 5'd0) begin
      retained_valid <= 1'b1;
      retained_vector <= item_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_credits <= 4'(WB_CREDITS);
    end else begin
      wb_credits <= wb_credits + 4'(wb_credit) - 4'(read_issue && !item_half);
    end
  end

  // OUTPUT BUFFER
  logic [63:0] buffer_data;

  sram_128x64 u_buffer (
    .clk   (clk),
    .ce    (write_valid | read_issue),
    .we    (write_valid),
    .addr  (write_valid ? write_address : {item_vector, item_beat, item_half}),
    .wdata (write_data),
    .rdata (buffer_data)
  );

  // BEAT ASSEMBLY
  typedef struct packed {
    logic half;
    logic [8:0] centroid;
    logic [4:0] slot;
    logic [1:0] beat;
  } read_stage_t;

  logic [2:1] read_valid;
  read_stage_t read_d1;
  read_stage_t read_d2;
  logic [63:0] low_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      wb_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[1], read_issue};
      wb_valid <= read_valid[2] & read_d2.half;
    end
  end

  always_ff @(posedge clk) begin
    read_d1.half <= item_half;
    read_d1.centroid <= item_centroid;
    read_d1.slot <= item_slot;
    read_d1.beat <= item_beat;
    read_d2 <= read_d1;
    if (read_valid[2] && !read_d2.half) begin
      low_word <= buffer_data;
    end
    if (read_valid[2] && read_d2.half) begin
      wb_data <= {buffer_data, low_word};
      wb_centroid <= read_d2.centroid;
      wb_slot <= read_d2.slot;
      wb_beat <= read_d2.beat;
    end
  end

  assign idle = !active && count == '0 && read_valid == 2'b00 && !wb_valid;

  // CHANNEL CHECKS
`ifdef SYNTHESIS
  // Synthesis reads the checks in their first form, which keeps the
  // signed-off netlist exactly as it is.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wb_credit && wb_credits == 4'(WB_CREDITS)));
      assert (!(read_issue && !item_half && wb_credits == 4'd0));
      assert (!(take && entry_fill[head] && !retained_valid));
      assert (!(queue_push && !queue_space));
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
      assert (!(wb_credit && wb_credits == 4'(WB_CREDITS)));
      assert (!(read_issue && !item_half && wb_credits == 4'd0));
      assert (!(take && entry_fill[head] && !retained_valid));
      assert (!(queue_push && !queue_space));
    end
  end
`endif

endmodule
