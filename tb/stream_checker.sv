// Expects every stream beat at the output exactly three cycles after it entered.
`timescale 1ns/1ps
module stream_checker (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         out_valid,
  input  logic [255:0] out_data
);

  logic [2:0] valid;
  logic [255:0] data [0:2];
  logic [255:0] held;
  logic reset_seen;
  logic armed;
  int errors = 0;
  int beats = 0;

  initial begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (armed) begin
      if (out_valid !== valid[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.3f ns stream: stream_out_valid %b, expected %b", $realtime, out_valid, valid[2]);
        end
      end else if (valid[2] && out_data !== data[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.3f ns stream: stream_out_data %h, expected %h", $realtime, out_data, data[2]);
        end
      end else if (valid[2]) begin
        beats++;
      end else if (!reset_seen && out_data !== held) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.3f ns stream: stream_out_data changed to %h while stream_out_valid was low", $realtime,
                   out_data);
        end
      end
    end
    held <= out_data;
    reset_seen <= rst;

    // Reference pipe with the core reset
    valid <= rst ? 3'b000 : {valid[1:0], in_valid};
    data[0] <= in_data;
    data[1] <= data[0];
    data[2] <= data[1];
    if (rst && enable) begin
      armed <= 1'b1;
    end
  end

endmodule
