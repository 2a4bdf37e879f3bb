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
  bit held = 1'b0;                     // the test drives held_good in place of the ramp
  logic held_good = 1'b0;
  logic ramp_good;
  int errors = 0;
  int countdown;
  logic target;
  logic request_seen;
  int low_edges;
  int rises;

  assign vdds_good = held ? held_good : ramp_good;

  initial begin
    ramp_good = 1'b0;
    target = 1'b0;
    request_seen = 1'b0;
    countdown = 0;
    low_edges = 0;
    rises = 0;
  end

  // RAMP
  // A held rail restarts its ramp on release, so a request still high then is served in full.
  always @(posedge clk) begin
    if (held) begin
      target <= 1'b0;
      countdown <= 0;
      ramp_good <= 1'b0;
    end else if (vdds_req != target) begin
      target <= vdds_req;
      countdown <= vdds_req ? rise_cycles : fall_cycles;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        ramp_good <= #(skew_ns) target;
      end
    end
  end

  // REQUEST RULE
  // A new request is legal only once vdds_good has been low at two clock edges since the last one
  // ended and since vdds_good last fell, so a late rise of vdds_good restarts the count.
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
    if (vdds_req || vdds_good) begin
      low_edges <= 0;
    end else if (!vdds_good && low_edges < 1000) begin
      low_edges <= low_edges + 1;
    end
  end

endmodule
