// Clamp-low isolation of a switched-rail output, built from always-on AND gates.
module isolation_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             isolate,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~isolate;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[bit_index]),
      .B (pass),
      .Y (data_out[bit_index])
    );
  end

endmodule
