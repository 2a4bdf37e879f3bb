// Single-port 256-word by 64-bit memory with a registered read port.
module sram_256x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data;
  logic read_issued;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // The macro drives unknown data after a cycle without a read, so only a read refreshes rdata.
  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_data;
    end
  end

endmodule
