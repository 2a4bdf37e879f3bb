// Four-beat write buffer of the point engine with its burst and response count.
module pca_point_write (
  input  logic         clk,
  input  logic         rst,

  input  logic         record_valid,
  input  logic [511:0] record_data,
  input  logic [31:0]  record_address,
  input  logic [1:0]   record_length,
  output logic         record_accept,

  input  logic         beat_valid,
  input  logic [1:0]   beat_slot,
  input  logic [127:0] beat_data,
  input  logic         beat_commit,
  input  logic [31:0]  beat_address,
  input  logic [1:0]   beat_length,

  output logic         buffer_free,
  output logic         burst_done,
  output logic         write_idle,

  output logic         pe_aw_valid,
  output logic [31:0]  pe_aw_addr,
  output logic [7:0]   pe_aw_len,
  input  logic         pe_aw_ready,
  output logic         pe_w_valid,
  output logic [127:0] pe_w_data,
  output logic         pe_w_last,
  input  logic         pe_w_ready,
  input  logic         pe_b_valid
);

  // BUFFER
  logic [127:0] slot [4];
  logic [1:0]   beats_after;
  logic         commit;
  logic         address_taken;
  logic         data_taken;
  logic [10:0]  responses_pending;

  assign buffer_free = !pe_aw_valid && !pe_w_valid;
  assign record_accept = record_valid && buffer_free;
  assign commit = record_accept || (beat_valid && beat_commit);
  assign address_taken = pe_aw_valid && pe_aw_ready;
  assign data_taken = pe_w_valid && pe_w_ready;

  // Beat 0 sits in slot 0 and the buffer shifts on every accepted beat, so
  // the write data leaves straight from a flop.
  always_ff @(posedge clk) begin
    if (record_accept) begin
      for (int position = 0; position < 4; position++) begin
        slot[position] <= record_data[128 * position +: 128];
      end
    end else if (beat_valid) begin
      slot[beat_slot] <= beat_data;
    end else if (data_taken) begin
      for (int position = 0; position < 3; position++) begin
        slot[position] <= slot[position + 1];
      end
    end
  end

  assign pe_w_data = slot[0];

  // BURST
  always_ff @(posedge clk) begin
    if (rst) begin
      pe_aw_valid <= 1'b0;
      pe_w_valid <= 1'b0;
      pe_w_last <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      burst_done <= (pe_aw_valid || pe_w_valid)
                    && (!pe_aw_valid || pe_aw_ready)
                    && (!pe_w_valid || (pe_w_ready && pe_w_last));
      if (commit) begin
        pe_aw_valid <= 1'b1;
        pe_w_valid <= 1'b1;
        pe_w_last <= record_accept ? record_length == 2'd0 : beat_length == 2'd0;
      end else begin
        if (address_taken) begin
          pe_aw_valid <= 1'b0;
        end
        if (data_taken) begin
          pe_w_valid <= !pe_w_last;
          pe_w_last <= beats_after == 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pe_aw_addr <= record_accept ? record_address : beat_address;
      pe_aw_len <= {6'd0, record_accept ? record_length : beat_length};
      beats_after <= record_accept ? record_length : beat_length;
    end else if (data_taken) begin
      beats_after <= beats_after - 2'd1;
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (rst) begin
      responses_pending <= '0;
    end else if (address_taken && !pe_b_valid) begin
      responses_pending <= responses_pending + 11'd1;
    end else if (pe_b_valid && !address_taken) begin
      responses_pending <= responses_pending - 11'd1;
    end
  end

  assign write_idle = buffer_free && responses_pending == '0;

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
      assert (!beat_valid || buffer_free && !record_valid);
      assert (!pe_b_valid || responses_pending != '0 || address_taken);
    end
  end

endmodule
