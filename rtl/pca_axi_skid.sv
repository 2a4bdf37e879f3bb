// Two-entry register slice with registered valid, data and ready on both sides.
module pca_axi_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             holding;
  logic             accept;
  logic             out_free;
  logic             hold_load;
  logic             out_clk;
  logic             hold_clk;
  logic [WIDTH-1:0] held_data;

  assign holding = ~in_ready;
  assign accept = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;
  assign hold_load = ~out_free & in_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      if (out_free) begin
        out_valid <= holding | accept;
      end
      in_ready <= out_free | (in_ready & ~in_valid);
    end
  end

  // DATA REGISTERS
  // Both registers are clock gated and load without looking at in_valid, so
  // out_ready reaches two gate enables and in_valid reaches two flops, instead
  // of an enable multiplexer on every bit.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= holding ? held_data : in_data;
  end

  always_ff @(posedge hold_clk) begin
    held_data <= in_data;
  end

endmodule
