// Two-flop synchronizer for a level from another clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset, so a core reset never hides the level being synchronized
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
