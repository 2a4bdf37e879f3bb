// Random beats for the pass-through stream.
`timescale 1ns/1ps
module stream_source (
  input  logic         clk,
  output logic         valid,
  output logic [255:0] data
);

  int valid_percent = 50;
  logic [31:0] random_state = 32'h0BAD_5EED;
  int beats;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    beats = 0;
  end

  always @(posedge clk) begin
    logic [255:0] next;
    for (int part = 0; part < 8; part++) begin
      next[32 * part +: 32] = draw();
    end
    valid <= (draw() % 100) < valid_percent;
    data <= next;
  end

endmodule
