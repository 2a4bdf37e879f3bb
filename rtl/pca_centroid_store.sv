// Centroid-index memory: rank pairing, index lookups and list write-back.
module pca_centroid_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [8:0]   write_rank,
  input  logic [10:0]  write_index,
  input  logic         write_final,

  input  logic         lookup_valid,
  input  logic [8:0]   lookup_rank,
  output logic         lookup_return,
  output logic [10:0]  lookup_index,

  input  logic         writeback_start,
  input  logic [9:0]   centroid_count,
  input  logic [31:0]  cent_base,
  output logic         writeback_busy,
  input  logic         buffer_free,
  output logic         beat_valid,
  output logic [1:0]   beat_slot,
  output logic [127:0] beat_data,
  output logic         beat_commit,
  output logic [31:0]  beat_address,
  output logic [1:0]   beat_length
);

  // MEMORY PORT
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic [10:0] held_index;
  logic        store_now;
  logic        writeback_read;
  logic [7:0]  writeback_word;

  assign store_now = write_valid && (write_rank[0] || write_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= store_now || lookup_valid || writeback_read;
      memory_write <= store_now;
    end
  end

  always_ff @(posedge clk) begin
    if (store_now) begin
      memory_address <= write_rank[8:1];
    end else if (lookup_valid) begin
      memory_address <= lookup_rank[8:1];
    end else if (writeback_read) begin
      memory_address <= writeback_word;
    end
    if (write_valid && !write_rank[0]) begin
      held_index <= write_index;
    end
    if (store_now) begin
      if (write_rank[0]) begin
        memory_write_data <= {5'd0, write_index, 5'd0, held_index};
      end else begin
        memory_write_data <= {16'd0, 5'd0, write_index};
      end
    end
  end

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  // LOOKUP
  logic [3:1] lookup_stage;
  logic [3:1] lookup_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_stage <= '0;
      lookup_return <= 1'b0;
    end else begin
      lookup_stage <= {lookup_stage[2:1], lookup_valid};
      lookup_return <= lookup_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    lookup_half <= {lookup_half[2:1], lookup_rank[0]};
    if (lookup_stage[3]) begin
      lookup_index <= lookup_half[3] ? memory_read_data[26:16] : memory_read_data[10:0];
    end
  end

  // WRITE-BACK
  // Bursts are at most four beats, the size of the write buffer, and end at
  // every 4 KB boundary.
  logic [6:0]  beats_total;
  logic [6:0]  beat_next;
  logic        burst_wait;
  logic [3:0]  read_count;
  logic [3:0]  read_last;
  logic [6:0]  beats_left;
  logic [8:0]  page_room;
  logic [2:0]  burst_beats;
  logic [3:1]  return_stage;
  logic [3:0]  return_position [1:3];
  logic        return_final [1:3];
  logic [9:0]  return_rank;
  logic [31:0] returned_pair;

  assign beats_left = beats_total - beat_next;
  assign page_room = 9'd256 - {1'b0, beat_address[11:4]};
  assign writeback_word = {beat_next[5:0], 2'd0} + {4'd0, read_count};

  always_comb begin
    burst_beats = 3'd4;
    if (beats_left < 7'd4) begin
      burst_beats = beats_left[2:0];
    end
    if (page_room < {6'd0, burst_beats}) begin
      burst_beats = page_room[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_busy <= 1'b0;
      burst_wait <= 1'b0;
      writeback_read <= 1'b0;
    end else if (writeback_start) begin
      writeback_busy <= 1'b1;
      burst_wait <= 1'b1;
    end else begin
      if (burst_wait && buffer_free) begin
        burst_wait <= 1'b0;
        writeback_read <= 1'b1;
      end
      if (writeback_read && read_count == read_last) begin
        writeback_read <= 1'b0;
      end
      if (beat_valid && beat_commit) begin
        if (beats_left == {5'd0, beat_length} + 7'd1) begin
          writeback_busy <= 1'b0;
        end else begin
          burst_wait <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_start) begin
      beats_total <= 7'((centroid_count + 10'd7) >> 3);
      beat_next <= '0;
      beat_address <= cent_base;
    end else if (burst_wait && buffer_free) begin
      read_count <= '0;
      read_last <= {burst_beats[1:0] - 2'd1, 2'd3};
      beat_length <= burst_beats[1:0] - 2'd1;
    end else if (writeback_read) begin
      read_count <= read_count + 4'd1;
    end
    if (beat_valid && beat_commit) begin
      beat_next <= beat_next + {5'd0, beat_length} + 7'd1;
      beat_address <= beat_address + {26'd0, beat_length, 4'd0} + 32'd16;
    end
  end

  // Ranks at and above the centroid count are written as zero.
  assign return_rank = {beat_next[6:0] + {5'd0, return_position[3][3:2]}, return_position[3][1:0], 1'b0};

  always_comb begin
    returned_pair = memory_read_data;
    if (return_rank >= centroid_count) begin
      returned_pair[15:0] = '0;
    end
    if (return_rank + 10'd1 >= centroid_count) begin
      returned_pair[31:16] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_stage <= '0;
      beat_valid <= 1'b0;
    end else begin
      return_stage <= {return_stage[2:1], writeback_read};
      beat_valid <= return_stage[3] && return_position[3][1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    return_position[1] <= read_count;
    return_position[2] <= return_position[1];
    return_position[3] <= return_position[2];
    return_final[1] <= read_count == read_last;
    return_final[2] <= return_final[1];
    return_final[3] <= return_final[2];
    // The word is placed by a case and not by a variable part-select. Yosys
    // writes that select out with a negative base, which Verilator gets wrong.
    if (return_stage[3]) begin
      case (return_position[3][1:0])
        2'd0: beat_data[31:0] <= returned_pair;
        2'd1: beat_data[63:32] <= returned_pair;
        2'd2: beat_data[95:64] <= returned_pair;
        default: beat_data[127:96] <= returned_pair;
      endcase
      beat_slot <= return_position[3][3:2];
      beat_commit <= return_final[3];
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
      assert (32'(write_valid) + 32'(lookup_valid) + 32'(writeback_read) <= 1);
      assert (!(burst_wait && buffer_free) || burst_beats != 3'd0);
    end
  end

endmodule
