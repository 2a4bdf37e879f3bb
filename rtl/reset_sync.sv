// Reset synchronizer: asynchronous assertion, then two plain flops before any use.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic catch1;
  logic catch2;
  logic hold1;
  logic hold2;

  // CATCH STAGE
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      catch1 <= 1'b0;
      catch2 <= 1'b0;
    end else begin
      catch1 <= 1'b1;
      catch2 <= catch1;
    end
  end

  // The catch stage changes at any time, so two plain flops retime it before
  // synchronous resets, bridge state and port logic see it.
  always_ff @(posedge clk) begin
    hold1 <= catch2;
    hold2 <= hold1;
  end

  // Scan shift drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n_in : ~hold2;

endmodule
