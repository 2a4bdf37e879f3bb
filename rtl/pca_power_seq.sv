// Power sequencer for the switched cluster rail and its regulator handshake.
module pca_power_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       power_on,               // POWER_CTRL.on, the target state
  input  logic       vdds_good,              // asynchronous, from the regulator
  input  logic       fetch_idle,
  input  logic       write_idle,
  input  logic       dispatch_idle,
  output logic       vdds_req,
  output logic [3:0] cluster_isolate,
  output logic       cluster_clock_enable,
  output logic       cluster_rst_n,
  output logic [3:0] chan_rst,
  output logic       encode_abort,
  output logic [2:0] power_state,
  output logic       vdds_good_sync,
  output logic       power_done
);

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_UP = 3'd1;
  localparam logic [2:0] STATE_RESET = 3'd2;
  localparam logic [2:0] STATE_ON = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_DOWN = 3'd5;

  localparam int RESET_CYCLES = 16;

  // The regulator may still raise vdds_good for an earlier request up to 15 cycles after
  // vdds_req falls. DOWN judges only samples that the synchronizer took after that.
  localparam int DOWN_CYCLES = 18;

  logic [2:0] state;
  logic [2:0] next_state;
  logic [4:0] state_count;                   // cycles in RESET or DOWN
  logic       request_held;
  logic       drained;

  // REGULATOR GOOD
  // The synchronizer has no reset, so a core reset still sees a rail that is up.
  sync_2ff u_vdds_good_sync (
    .clk (clk),
    .d   (vdds_good),
    .q   (vdds_good_sync)
  );

  assign drained = fetch_idle && write_idle && dispatch_idle;

  // NEXT STATE
  always_comb begin
    next_state = state;
    case (state)
      STATE_OFF: begin
        if (power_on) begin
          next_state = STATE_UP;
        end
      end
      STATE_UP: begin
        if (vdds_good_sync) begin
          next_state = STATE_RESET;
        end
      end
      STATE_RESET: begin
        if (state_count == 5'(RESET_CYCLES - 1)) begin
          next_state = STATE_ON;
        end
      end
      STATE_ON: begin
        if (!power_on) begin
          next_state = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          next_state = STATE_DOWN;
        end
      end
      STATE_DOWN: begin
        if (state_count == 5'(DOWN_CYCLES - 1) && !vdds_good_sync) begin
          next_state = STATE_OFF;
        end
      end
      default: begin
        next_state = STATE_DOWN;
      end
    endcase
  end

  // STATE AND OUTPUT FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DOWN;
      state_count <= '0;
      request_held <= 1'b0;
      cluster_clock_enable <= 1'b0;
      cluster_rst_n <= 1'b0;
      chan_rst <= '1;
      encode_abort <= 1'b0;
      power_done <= 1'b0;
    end else begin
      state <= next_state;
      request_held <= next_state == STATE_UP || next_state == STATE_RESET || next_state == STATE_ON || next_state == STATE_DRAIN;
      cluster_clock_enable <= next_state == STATE_RESET || next_state == STATE_ON;
      cluster_rst_n <= next_state == STATE_ON;
      chan_rst <= {4{next_state != STATE_ON}};
      encode_abort <= next_state == STATE_DRAIN;
      power_done <= next_state != state && (next_state == STATE_ON || next_state == STATE_OFF);
      if (next_state != state) begin
        state_count <= '0;
      end else if (state_count != 5'(DOWN_CYCLES - 1)) begin
        state_count <= state_count + 5'd1;
      end
    end
  end

  assign power_state = state;

  // CLAMP ENABLES
  // Every cluster has an isolation register of its own, so that each drives
  // only its own 178 clamps. The keep stops synthesis from merging the four
  // with each other and with chan_rst, which has the same next state.
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_isolate
    (* keep *) logic isolate_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        isolate_held <= 1'b1;
      end else begin
        isolate_held <= next_state != STATE_ON;
      end
    end

    // Open in scan shift
    assign cluster_isolate[cluster] = isolate_held && !test_mode;
  end

  // TEST MODE
  // Scan shift keeps the rail up whatever the flops above hold.
  assign vdds_req = request_held || test_mode;

endmodule
