// Three-stage register pipe that carries the neighbor's stream across the die.
module pca_stream_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         west_valid;
  logic [255:0] west_data;
  logic         middle_valid;
  logic [255:0] middle_data;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      middle_valid <= west_valid;
      out_valid <= middle_valid;
    end
  end

  // DATA
  // Data flops have no reset. The first stage takes every cycle, so that
  // stream_in_valid drives one flop instead of 256 enables inside its input
  // budget. The later stages hold between beats to save power on the long bus.
  always_ff @(posedge clk) begin
    west_data <= in_data;
    if (west_valid) begin
      middle_data <= west_data;
    end
    if (middle_valid) begin
      out_data <= middle_data;
    end
  end

endmodule
