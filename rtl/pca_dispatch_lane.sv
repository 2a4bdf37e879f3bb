// One cluster's current neighbor record, sent out as work items in slot order.
module pca_dispatch_lane (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            active,
  input  logic            chan_rst,
  input  logic [4:0]      last_slot,

  input  logic            beat_valid,
  input  logic [1:0]      beat_number,
  input  logic [8:0]      beat_centroid,
  input  logic [7:0][11:0] beat_slots,

  output logic            item_ready,
  output logic [8:0]      item_centroid,
  output logic [4:0]      item_slot,
  output logic [10:0]     item_index,
  output logic            item_fill,
  input  logic            item_grant,
  input  logic            work_credit,

  output logic            empty
);

  logic [3:0][7:0][11:0] record;          // one whole record at K = 32
  logic [8:0]            record_centroid;
  logic [2:0]            loaded;          // beats of the record received
  logic [4:0]            send_slot;
  logic [3:0]            credit_count;
  logic                  slot_last;
  logic [11:0]           head_slot;

  // RECORD
  // The dispatcher hands over a new record only to an empty lane, and its
  // beats arrive in order, so the beat number addresses the buffer.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      record[beat_number] <= beat_slots;
      record_centroid <= beat_centroid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      loaded <= '0;
    end else if (item_grant && slot_last) begin
      loaded <= '0;
    end else if (beat_valid) begin
      loaded <= loaded + 3'd1;
    end
  end

  assign empty = loaded == 3'd0;

  // SEND CURSOR
  assign slot_last = send_slot == last_slot;
  assign head_slot = record[send_slot[4:3]][send_slot[2:0]];
  assign item_ready = active && loaded > {1'b0, send_slot[4:3]} && credit_count != 4'd0;
  assign item_centroid = record_centroid;
  assign item_slot = send_slot;
  assign item_index = head_slot[10:0];
  assign item_fill = head_slot[11];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      send_slot <= '0;
    end else if (item_grant) begin
      send_slot <= slot_last ? 5'd0 : send_slot + 5'd1;
    end
  end

  // WORK CREDITS
  always_ff @(posedge clk) begin
    if (rst || chan_rst) begin
      credit_count <= 4'd8;
    end else if (item_grant && !work_credit) begin
      credit_count <= credit_count - 4'd1;
    end else if (work_credit && !item_grant) begin
      credit_count <= credit_count + 4'd1;
    end
  end

  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset synchronizers have filled.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (credit_count <= 4'd8);
      assert (!item_grant || item_ready);
      assert (!beat_valid || {1'b0, beat_number} == loaded);
      assert (!(beat_valid && item_grant && slot_last));
    end
  end

endmodule
