// Reference timing of a domain's reset, from the third edge after the pin falls to the fifth after it rises.
`timescale 1ns/1ps
module reset_model (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic catch1;
  logic catch2;
  logic hold1;
  logic hold2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch1 <= 1'b0;
      catch2 <= 1'b0;
    end else begin
      catch1 <= 1'b1;
      catch2 <= catch1;
    end
  end

  always @(posedge clk) begin
    hold1 <= catch2;
    hold2 <= hold1;
  end

  assign rst = ~hold2;

endmodule
