// Neighbor selector: first K in-radius indices of a centroid, formatted as a list record.
module pca_neighbor_select (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_start,
  input  logic [5:0]   neighbor_limit,
  input  logic [31:0]  list_base,

  input  logic         candidate_valid,
  input  logic         candidate_first,
  input  logic         candidate_last,
  input  logic [9:0]   candidate_word,
  input  logic [1:0]   candidate_match,
  input  logic         candidate_current,

  output logic         record_open,
  output logic [1:0]   record_sequence,

  output logic         record_valid,
  output logic [511:0] record_data,
  output logic [31:0]  record_address,
  output logic [1:0]   record_length,
  input  logic         record_accept
);

  // COLLECTION
  logic [10:0] slot [32];
  logic [5:0]  count;
  logic [9:0]  record_number;
  logic        taking;
  logic [5:0]  base_count;
  logic        take_first;
  logic        take_second;
  logic [5:0]  second_position;
  logic [5:0]  count_next;

  assign taking = candidate_valid && (candidate_first || record_open);
  assign base_count = candidate_first ? 6'd0 : count;
  assign take_first = candidate_match[0] && base_count < neighbor_limit;
  assign second_position = base_count + {5'd0, take_first};
  assign take_second = candidate_match[1] && second_position < neighbor_limit;
  assign count_next = second_position + {5'd0, take_second};

  // Slot 0 is cleared when a record starts. A search set that misses its own
  // centroid then yields a record of filling slots with index 0.
  always_ff @(posedge clk) begin
    if (taking) begin
      for (int position = 0; position < 32; position++) begin
        if (take_first && base_count == position[5:0]) begin
          slot[position] <= {candidate_word, 1'b0};
        end else if (take_second && second_position == position[5:0]) begin
          slot[position] <= {candidate_word, 1'b1};
        end else if (candidate_first && position == 0) begin
          slot[position] <= '0;
        end
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      record_open <= 1'b0;
      record_sequence <= '0;
      record_valid <= 1'b0;
    end else begin
      if (taking) begin
        record_open <= !(candidate_last || count_next == neighbor_limit);
        record_valid <= candidate_last || count_next == neighbor_limit;
      end else if (record_accept) begin
        record_valid <= 1'b0;
      end
      if (candidate_valid && candidate_first) begin
        record_sequence <= record_sequence + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      record_number <= '0;
    end else if (record_accept) begin
      record_number <= record_number + 10'd1;
    end
  end

  // RECORD
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      if (position[5:0] < count) begin
        record_data[16 * position +: 16] = {5'b00000, slot[position]};
      end else if (position[5:0] < neighbor_limit) begin
        record_data[16 * position +: 16] = {5'b10000, slot[0]};
      end else begin
        record_data[16 * position +: 16] = '0;
      end
    end
  end

  assign record_address = list_base + {16'd0, record_number, 6'd0};
  assign record_length = 2'((neighbor_limit - 6'd1) >> 3);

  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset synchronizers have filled.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  // The scan control starts a centroid only when the previous record can leave
  // at once, so a new record never finds the last one still waiting.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(candidate_valid && candidate_first) || !record_valid || record_accept);
      assert (!taking || candidate_current);
      assert (!record_accept || record_valid && !record_open);
    end
  end

endmodule
