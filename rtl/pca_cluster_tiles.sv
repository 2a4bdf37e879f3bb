// Response buffer, ping-pong feature tiles and the weight bank.
module pca_cluster_tiles (
  input  logic clk,
  input  logic rst,
  input  logic rsp_valid,
  input  logic rsp_weight,
  input  logic [6:0] rsp_tag,
  input  logic rsp_beat,
  input  logic [127:0] rsp_data,
  output logic rsp_credit,
  input  logic feature_two_beats,
  input  logic join_valid,
  input  logic join_parity,
  input  logic [2:0] join_column,
  output logic [15:0] feature_ready,
  output logic [7:0] weight_beats,
  input  logic computing,
  input  logic load_read,
  input  logic load_parity,
  input  logic [4:0] load_address,
  output logic [63:0] load_data,
  input  logic weight_read,
  input  logic [7:0] weight_address,
  output logic [63:0] weight_data,
  output logic idle
);

  localparam int FETCH_RSP_CREDITS = 4;

  // RESPONSE BUFFER
  logic entry_weight [FETCH_RSP_CREDITS];
  logic [6:0] entry_tag [FETCH_RSP_CREDITS];
  logic entry_beat [FETCH_RSP_CREDITS];
  logic [127:0] entry_data [FETCH_RSP_CREDITS];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic drain_half;
  logic drain;
  logic pop;

  assign drain = count != 3'd0;
  assign pop = drain & drain_half;

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      entry_weight[tail] <= rsp_weight;
      entry_tag[tail] <= rsp_tag;
      entry_beat[tail] <= rsp_beat;
      entry_data[tail] <= rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      drain_half <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      if (rsp_valid) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(rsp_valid) - 3'(pop);
      if (drain) begin
        drain_half <= ~drain_half;
      end
      rsp_credit <= pop;
    end
  end

  // DRAIN
  logic head_weight;
  logic [6:0] head_tag;
  logic head_beat;
  logic [63:0] drain_data;
  logic [7:0] tile_write_address;
  logic [1:0] tile_write;
  logic weight_write;

  assign head_weight = entry_weight[head];
  assign head_tag = entry_tag[head];
  assign head_beat = entry_beat[head];
  assign drain_data = drain_half ? entry_data[head][127:64] : entry_data[head][63:0];
  assign tile_write_address = {3'b000, head_tag[2:0], head_beat, drain_half};
  assign tile_write[0] = drain & ~head_weight & ~head_tag[3];
  assign tile_write[1] = drain & ~head_weight & head_tag[3];
  assign weight_write = drain & head_weight;

  // FEATURE ARRIVAL
  logic [31:0] beat_seen;             // tile, slot, beat

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_seen <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (join_valid && {join_parity, join_column} == 4'(slot)) begin
          beat_seen[2*slot +: 2] <= 2'b00;
        end
      end
      if (pop && !head_weight) begin
        beat_seen[{head_tag[3:0], head_beat}] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      feature_ready[slot] = beat_seen[2*slot] & (beat_seen[2*slot+1] | ~feature_two_beats);
    end
  end

  // WEIGHT ARRIVAL
  // Weight beats arrive in beat order and beat 0 restarts the count for a new layer.
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_beats <= '0;
    end else if (pop && head_weight) begin
      weight_beats <= (head_tag == 7'd0) ? 8'd1 : weight_beats + 8'd1;
    end
  end

  // FEATURE TILES
  logic [63:0] tile_data [2];
  logic load_parity_d1;
  logic load_parity_d2;

  for (genvar parity = 0; parity < 2; parity++) begin : g_tile
    logic tile_read;

    assign tile_read = load_read && load_parity == parity;

    sram_256x64 u_tile (
      .clk   (clk),
      .ce    (tile_write[parity] | tile_read),
      .we    (tile_write[parity]),
      .addr  (tile_write[parity] ? tile_write_address : {3'b000, load_address}),
      .wdata (drain_data),
      .rdata (tile_data[parity])
    );
  end

  always_ff @(posedge clk) begin
    load_parity_d1 <= load_parity;
    load_parity_d2 <= load_parity_d1;
  end

  assign load_data = tile_data[load_parity_d2];

  // WEIGHT BANK
  sram_256x64 u_weight_bank (
    .clk   (clk),
    .ce    (weight_write | weight_read),
    .we    (weight_write),
    .addr  (weight_write ? {head_tag, drain_half} : weight_address),
    .wdata (drain_data),
    .rdata (weight_data)
  );

  assign idle = count == 3'd0;

  // CHANNEL CHECKS
`ifdef SYNTHESIS
  // Synthesis reads the checks in their first form, which keeps the
  // signed-off netlist exactly as it is.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rsp_valid && count == 3'(FETCH_RSP_CREDITS)));
      assert (!(tile_write[0] && load_read && !load_parity));
      assert (!(tile_write[1] && load_read && load_parity));
      assert (!(weight_write && (weight_read || computing)));
      assert (!(pop && !head_weight && beat_seen[{head_tag[3:0], head_beat}]));
    end
  end
`else
  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset has arrived. They are
  // disarmed again when the cluster's reset port falls, since the first edge
  // after its clock starts again finds the registers as they were (pca_cluster,
  // Boundary registers); the upward name serves simulation only, and two
  // blocks write the flag.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(negedge pca_cluster.rst_n) begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(rsp_valid && count == 3'(FETCH_RSP_CREDITS)));
      assert (!(tile_write[0] && load_read && !load_parity));
      assert (!(tile_write[1] && load_read && load_parity));
      assert (!(weight_write && (weight_read || computing)));
      assert (!(pop && !head_weight && beat_seen[{head_tag[3:0], head_beat}]));
    end
  end
`endif

endmodule
