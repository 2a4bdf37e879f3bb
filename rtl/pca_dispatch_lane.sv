// One cluster's share of the encode job: list beats in, work items out in slot order.
module pca_dispatch_lane (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      lane,
  input  logic            start,
  input  logic            active,
  input  logic            chan_rst,
  input  logic [9:0]      centroid_count,
  input  logic [4:0]      last_slot,
  input  logic [1:0]      last_beat,
  input  logic [31:6]     list_base,

  output logic            read_request,
  output logic [31:0]     read_address,
  input  logic            read_grant,
  input  logic            beat_valid,
  input  logic [7:0][11:0] beat_slots,

  output logic            item_ready,
  output logic [8:0]      item_centroid,
  output logic [4:0]      item_slot,
  output logic [10:0]     item_index,
  output logic            item_fill,
  input  logic            item_grant,
  input  logic            work_credit,

  output logic            done
);

  logic [1:0][7:0][11:0] buffer;
  logic                  buffer_write;
  logic                  buffer_read;
  logic [1:0]            buffered;
  logic [1:0]            reserved;      // beats buffered or in flight
  logic [9:0]            send_centroid;
  logic [4:0]            send_slot;
  logic [3:0]            credit_count;
  logic                  slot_last;
  logic                  beat_done;
  logic [7:0][11:0]      head_beat;
  logic [11:0]           head_slot;

  // READ CURSOR
  // Register the compare with the centroid count and form the address in the
  // lane, so that the read arbiter reaches the address register through a mux only.
  logic [9:0]  read_centroid;
  logic [9:0]  following_centroid;
  logic [1:0]  read_beat;
  logic        read_open;
  logic [25:0] record_address;

  assign following_centroid = read_centroid + 10'd4;
  assign read_request = active && read_open && reserved != 2'd2;
  assign record_address = list_base[31:6] + {16'b0, read_centroid};
  assign read_address = {record_address, read_beat, 4'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_centroid <= '0;
      read_beat <= '0;
      read_open <= 1'b0;
    end else if (start) begin
      read_centroid <= {8'b0, lane};
      read_beat <= '0;
      read_open <= {8'b0, lane} < centroid_count;
    end else if (read_grant) begin
      if (read_beat == last_beat) begin
        read_centroid <= following_centroid;
        read_beat <= '0;
        read_open <= following_centroid < centroid_count;
      end else begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  // SEND CURSOR
  assign slot_last = send_slot == last_slot;
  assign beat_done = item_grant && (slot_last || send_slot[2:0] == 3'd7);
  assign head_beat = buffer[buffer_read];
  assign head_slot = head_beat[send_slot[2:0]];
  assign item_ready = active && buffered != 2'd0 && credit_count != 4'd0;
  assign item_centroid = send_centroid[8:0];
  assign item_slot = send_slot;
  assign item_index = head_slot[10:0];
  assign item_fill = head_slot[11];
  assign done = send_centroid >= centroid_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_centroid <= '0;
      send_slot <= '0;
    end else if (start) begin
      send_centroid <= {8'b0, lane};
      send_slot <= '0;
    end else if (item_grant) begin
      if (slot_last) begin
        send_centroid <= send_centroid + 10'd4;
        send_slot <= '0;
      end else begin
        send_slot <= send_slot + 5'd1;
      end
    end
  end

  // BEAT BUFFER
  always_ff @(posedge clk) begin
    if (rst || start) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffered <= '0;
      reserved <= '0;
    end else begin
      if (beat_valid) begin
        buffer_write <= !buffer_write;
      end
      if (beat_done) begin
        buffer_read <= !buffer_read;
      end
      if (beat_valid && !beat_done) begin
        buffered <= buffered + 2'd1;
      end else if (beat_done && !beat_valid) begin
        buffered <= buffered - 2'd1;
      end
      if (read_grant && !beat_done) begin
        reserved <= reserved + 2'd1;
      end else if (beat_done && !read_grant) begin
        reserved <= reserved - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer[buffer_write] <= beat_slots;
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

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit_count <= 4'd8);
      assert (!item_grant || item_ready);
      assert (!read_grant || read_request);
      assert (!(beat_valid && buffered == 2'd2));
      assert (buffered <= reserved);
    end
  end

endmodule
