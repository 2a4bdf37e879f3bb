// Regulator of the switched rail with settable ramp times, and a check of the request rules.
`timescale 1ns/1ps
module vdds_regulator (
  input  logic clk,
  input  logic enable,
  input  logic vdds_req,
  output logic vdds_good
);

  int rise_cycles = 40;
  int fall_cycles = 60;
  realtime skew_ns = 0.29;             // keeps vdds_good edges away from clk edges
  int errors = 0;
  int countdown;
  logic target;
  logic request_seen;
  int low_edges;
  int rises;

  initial begin
    vdds_good = 1'b0;
    target = 1'b0;
    request_seen = 1'b0;
    countdown = 0;
    low_edges = 0;
    rises = 0;
  end

  // RAMP
  always @(posedge clk) begin
    if (vdds_req != target) begin
      target <= vdds_req;
      countdown <= vdds_req ? rise_cycles : fall_cycles;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        vdds_good <= #(skew_ns) target;
      end
    end
  end

  // REQUEST RULE
  // A new request is legal only once vdds_good has been low at two clock edges since the last one ended.
  always @(posedge clk) begin
    request_seen <= vdds_req;
    if (vdds_req && !request_seen) begin
      rises <= rises + 1;
      if (enable && low_edges < 2) begin
        errors++;
        $display("ERROR %0.3f ns regulator: vdds_req rose after vdds_good was low at only %0d edges",
                 $realtime, low_edges);
      end
    end
    if (vdds_req) begin
      low_edges <= 0;
    end else if (!vdds_good && low_edges < 1000) begin
      low_edges <= low_edges + 1;
    end
  end

endmodule
