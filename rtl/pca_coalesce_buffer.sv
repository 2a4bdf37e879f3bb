// Four-entry buffer of one cluster's fetch requests, popped in arrival order.
module pca_coalesce_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        push,
  input  logic [10:0] push_index,
  input  logic [6:0]  push_tag,
  input  logic        pop,
  output logic        not_empty,
  output logic [10:0] head_index,
  output logic [6:0]  head_tag
);

  logic [3:0][10:0] slot_index;
  logic [3:0][6:0]  slot_tag;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      slot_index[write_pointer] <= push_index;
      slot_tag[write_pointer] <= push_tag;
    end
  end

  assign not_empty = count != 3'd0;
  assign head_index = slot_index[read_pointer];
  assign head_tag = slot_tag[read_pointer];

  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset synchronizers have filled.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && !flush) begin
      assert (!(push && count == 3'd4));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
