// Two-lane squared-distance array with running minimum, argmax and radius match.
module pca_distance_array (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_start,
  input  logic         sampling,
  input  logic         search_gathered,
  input  logic [31:0]  radius,

  input  logic         load_valid,
  input  logic [9:0]   load_word,
  input  logic [127:0] load_data,

  input  logic         fetch_valid,
  input  logic [10:0]  fetch_index,

  input  logic         gather_valid,
  input  logic [10:0]  gather_index,
  output logic         gather_busy,

  input  logic         scan_valid,
  input  logic         scan_first,
  input  logic         scan_last,
  input  logic [9:0]   scan_word,
  input  logic         scan_pair,      // second lane holds a member of the set
  input  logic         scan_minimum,   // combine with the stored minimum

  output logic         candidate_valid,
  output logic         candidate_first,
  output logic         candidate_last,
  output logic [9:0]   candidate_word,
  output logic [1:0]   candidate_match,
  output logic         candidate_current,

  output logic         chosen_valid,
  output logic [10:0]  chosen_index
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic [9:0] word;
    logic       pair;
    logic       minimum;
    logic       parity;
    logic       current;
  } token_t;

  // SCAN TOKENS
  // Stage 1 is the memory read cycle, stage 3 sees the registered read data,
  // stage 8 holds the keys and stage 10 the lane winner.
  logic [10:1]   stage_valid;
  token_t [10:1] token;
  logic          issue_parity;
  logic          lane_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:1], scan_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      issue_parity <= 1'b0;
    end else if (scan_valid && scan_first) begin
      issue_parity <= ~issue_parity;
    end
  end

  always_ff @(posedge clk) begin
    token[1].first <= scan_first;
    token[1].last <= scan_last;
    token[1].word <= scan_word;
    token[1].pair <= scan_pair;
    token[1].minimum <= scan_minimum;
    token[1].parity <= issue_parity ^ scan_first;
    token[1].current <= 1'b0;
    for (int stage = 2; stage <= 10; stage++) begin
      token[stage] <= token[stage - 1];
    end
    token[5].current <= token[4].parity == lane_parity;
  end

  // COORDINATE BANKS
  logic         coordinate_access;
  logic [9:0]   coordinate_word;
  logic [3:0]   coordinate_enable;
  logic         coordinate_write;
  logic [7:0]   coordinate_address [4];
  logic [127:0] coordinate_write_data;
  logic [127:0] coordinate_read_data [4];
  logic [127:0] coordinate_selected;
  logic [1:0]   return_bank [1:3];
  logic [3:1]   return_half;
  logic [3:1]   fetch_return;
  logic [3:1]   gather_return;
  logic [63:0]  returned_point;

  assign coordinate_access = load_valid | fetch_valid | gather_valid | (scan_valid & ~search_gathered);

  always_comb begin
    if (load_valid) begin
      coordinate_word = load_word;
    end else if (fetch_valid) begin
      coordinate_word = fetch_index[10:1];
    end else if (gather_valid) begin
      coordinate_word = gather_index[10:1];
    end else begin
      coordinate_word = scan_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coordinate_enable <= '0;
      coordinate_write <= 1'b0;
      fetch_return <= '0;
      gather_return <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        coordinate_enable[bank] <= coordinate_access && coordinate_word[1:0] == bank[1:0];
      end
      coordinate_write <= load_valid;
      fetch_return <= {fetch_return[2:1], fetch_valid};
      gather_return <= {gather_return[2:1], gather_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (coordinate_access && coordinate_word[1:0] == bank[1:0]) begin
        coordinate_address[bank] <= coordinate_word[9:2];
      end
    end
    if (load_valid) begin
      coordinate_write_data <= load_data;
    end
    return_bank[1] <= coordinate_word[1:0];
    return_bank[2] <= return_bank[1];
    return_bank[3] <= return_bank[2];
    return_half <= {return_half[2:1], fetch_valid ? fetch_index[0] : gather_index[0]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_coordinate
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (coordinate_enable[bank]),
      .we    (coordinate_write),
      .addr  (coordinate_address[bank]),
      .wdata (coordinate_write_data),
      .rdata (coordinate_read_data[bank])
    );
  end

  assign coordinate_selected = coordinate_read_data[return_bank[3]];
  assign returned_point = return_half[3] ? coordinate_selected[127:64] : coordinate_selected[63:0];

  // MINIMUM BANKS
  // A running minimum is read at stage 5 and written back at stage 10. The
  // distance of five words puts the read and the write in different banks.
  logic [3:0]  minimum_read_request;
  logic [3:0]  minimum_write_request;
  logic [3:0]  sample_read_hit;
  logic [3:0]  sample_write_hit;
  logic [3:0]  search_read_hit;
  logic [3:0]  gather_write_hit;
  logic [7:0]  minimum_next_address [4];
  logic [3:0]  minimum_enable;
  logic [3:0]  minimum_write;
  logic [7:0]  minimum_address [4];
  logic [63:0] minimum_write_data;
  logic [63:0] minimum_read_data [4];
  logic [8:0]  gather_element;
  logic        gather_writing;
  logic [31:0] minimum [2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sample_read_hit[bank] = stage_valid[4] && token[4].minimum && token[4].word[1:0] == bank[1:0];
      search_read_hit[bank] = scan_valid && search_gathered && scan_word[0] == bank[1];
      sample_write_hit[bank] = stage_valid[9] && sampling && token[9].word[1:0] == bank[1:0];
      gather_write_hit[bank] = gather_return[3] && gather_element[1:0] == bank[1:0];
      minimum_read_request[bank] = sample_read_hit[bank] | search_read_hit[bank];
      minimum_write_request[bank] = sample_write_hit[bank] | gather_write_hit[bank];
      if (sample_read_hit[bank]) begin
        minimum_next_address[bank] = token[4].word[9:2];
      end else if (search_read_hit[bank]) begin
        minimum_next_address[bank] = scan_word[8:1];
      end else if (sample_write_hit[bank]) begin
        minimum_next_address[bank] = token[9].word[9:2];
      end else begin
        minimum_next_address[bank] = {1'b0, gather_element[8:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      minimum_enable <= '0;
      minimum_write <= '0;
      gather_writing <= 1'b0;
    end else begin
      minimum_enable <= minimum_read_request | minimum_write_request;
      minimum_write <= minimum_write_request;
      gather_writing <= gather_return[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (minimum_read_request[bank] || minimum_write_request[bank]) begin
        minimum_address[bank] <= minimum_next_address[bank];
      end
    end
    if (stage_valid[9] && sampling) begin
      minimum_write_data <= {minimum[1], minimum[0]};
    end else if (gather_return[3]) begin
      minimum_write_data <= returned_point;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      gather_element <= '0;
    end else if (gather_return[3]) begin
      gather_element <= gather_element + 9'd1;
    end
  end

  assign gather_busy = |gather_return | gather_writing;

  for (genvar bank = 0; bank < 4; bank++) begin : g_minimum
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (minimum_enable[bank]),
      .we    (minimum_write[bank]),
      .addr  (minimum_address[bank]),
      .wdata (minimum_write_data),
      .rdata (minimum_read_data[bank])
    );
  end

  // LANE INPUTS
  logic [47:0] lane_point [2];
  logic [47:0] lane_centroid [2];   // one copy a lane to keep the broadcast local
  logic [47:0] best_point;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (search_gathered) begin
        lane_point[0] <= minimum_read_data[{token[3].word[0], 1'b0}][47:0];
        lane_point[1] <= minimum_read_data[{token[3].word[0], 1'b1}][47:0];
      end else begin
        lane_point[0] <= coordinate_selected[47:0];
        lane_point[1] <= coordinate_selected[111:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_return[3]) begin
      lane_centroid[0] <= returned_point[47:0];
      lane_centroid[1] <= returned_point[47:0];
    end else if (chosen_valid) begin
      lane_centroid[0] <= best_point;
      lane_centroid[1] <= best_point;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      lane_parity <= 1'b0;
    end else if (fetch_return[3] || chosen_valid) begin
      lane_parity <= ~lane_parity;
    end
  end

  // SQUARED DISTANCE
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [1:0][33:0] result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    return result;
  endfunction

  // Row i of the square holds bit i times every bit above it. Rows i and i + 8
  // never share a column, so they are merged and nine rows remain.
  function automatic logic [1:0][33:0] square(input logic [15:0] value);
    logic [15:0][33:0] rows;
    logic [33:0]       row;
    logic [8:0][33:0]  merged;
    logic [5:0][33:0]  level1;
    logic [3:0][33:0]  level2;
    logic [2:0][33:0]  level3;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      row = '0;
      row[2 * i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      rows[i] = row;
    end
    merged[0] = rows[0];
    merged[1] = rows[8];
    for (int i = 1; i < 8; i++) begin
      merged[i + 1] = rows[i] | rows[i + 8];
    end
    level1[1:0] = compress(merged[0], merged[1], merged[2]);
    level1[3:2] = compress(merged[3], merged[4], merged[5]);
    level1[5:4] = compress(merged[6], merged[7], merged[8]);
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  logic [2:0][16:0]      difference [2];
  logic [2:0][2:0][33:0] square_next [2];
  logic [2:0][2:0][33:0] square_part [2];
  logic [1:0][33:0]      sum_next [2];
  logic [1:0][33:0]      sum_part [2];
  logic [33:0]           distance [2];
  logic [31:0]           key [2];

  // Stages after the lane inputs load on every cycle. Their inputs hold still
  // between scans, so the missing enables cost no switching.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        difference[lane][axis] <= {lane_point[lane][16 * axis + 15], lane_point[lane][16 * axis +: 16]}
                                  - {lane_centroid[lane][16 * axis + 15], lane_centroid[lane][16 * axis +: 16]};
      end
    end
  end

  // A negative difference d is squared as its ones' complement a, and the
  // row s * (2a + 1) restores (a + 1) squared. This keeps the subtractor
  // stage free of a second subtractor and its select.
  for (genvar lane = 0; lane < 2; lane++) begin : g_square
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic        sign;
      logic [15:0] ones;

      assign sign = difference[lane][axis][16];
      assign ones = difference[lane][axis][15:0] ^ {16{sign}};
      assign square_next[lane][axis][1:0] = square(ones);
      assign square_next[lane][axis][2] = sign ? {17'd0, ones, 1'b1} : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      square_part[lane] <= square_next[lane];
    end
  end

  always_comb begin
    logic [5:0][33:0] level1;
    logic [3:0][33:0] level2;
    logic [2:0][33:0] level3;
    for (int lane = 0; lane < 2; lane++) begin
      level1[1:0] = compress(square_part[lane][0][0], square_part[lane][0][1], square_part[lane][0][2]);
      level1[3:2] = compress(square_part[lane][1][0], square_part[lane][1][1], square_part[lane][1][2]);
      level1[5:4] = compress(square_part[lane][2][0], square_part[lane][2][1], square_part[lane][2][2]);
      level2[1:0] = compress(level1[0], level1[1], level1[2]);
      level2[3:2] = compress(level1[3], level1[4], level1[5]);
      level3[1:0] = compress(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];
      sum_next[lane] = compress(level3[0], level3[1], level3[2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_part[lane] <= sum_next[lane];
    end
  end

  // The upper half is added for both carries and picked by the lower carry.
  // A plain 34-bit add is mapped to a near-ripple chain that misses 888 ps at
  // the slow corner.
  always_comb begin
    logic [17:0] lower;
    logic [16:0] upper;
    logic [16:0] upper_carry;
    for (int lane = 0; lane < 2; lane++) begin
      lower = {1'b0, sum_part[lane][0][16:0]} + {1'b0, sum_part[lane][1][16:0]};
      upper = sum_part[lane][0][33:17] + sum_part[lane][1][33:17];
      upper_carry = sum_part[lane][0][33:17] + sum_part[lane][1][33:17] + 17'd1;
      distance[lane] = {lower[17] ? upper_carry : upper, lower[16:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      key[lane] <= distance[lane][33:2];
    end
  end

  // RUNNING MINIMUM AND RADIUS
  logic [63:0] stored_minimum;
  logic [1:0]  match;

  always_ff @(posedge clk) begin
    stored_minimum <= minimum_read_data[token[7].word[1:0]];
    for (int lane = 0; lane < 2; lane++) begin
      if (token[8].minimum && stored_minimum[32 * lane +: 32] < key[lane]) begin
        minimum[lane] <= stored_minimum[32 * lane +: 32];
      end else begin
        minimum[lane] <= key[lane];
      end
    end
    match[0] <= key[0] <= radius;
    match[1] <= token[8].pair && key[1] <= radius;
  end

  assign candidate_valid = stage_valid[9] & ~sampling;
  assign candidate_first = token[9].first;
  assign candidate_last = token[9].last;
  assign candidate_word = token[9].word;
  assign candidate_match = match;
  assign candidate_current = token[9].current;

  // ARGMAX
  // Coordinates ride along with the keys, so the winner reaches the lanes
  // without another coordinate read.
  logic [47:0] point_history [2][5];
  logic        take_second;
  logic [31:0] pair_key;
  logic [10:0] pair_index;
  logic [47:0] pair_point;
  logic [31:0] best_key;
  logic [10:0] best_index;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      point_history[lane][0] <= lane_point[lane];
      for (int stage = 1; stage < 5; stage++) begin
        point_history[lane][stage] <= point_history[lane][stage - 1];
      end
    end
  end

  assign take_second = token[9].pair && minimum[1] > minimum[0];

  always_ff @(posedge clk) begin
    pair_key <= take_second ? minimum[1] : minimum[0];
    pair_index <= {token[9].word, take_second};
    pair_point <= take_second ? point_history[1][4] : point_history[0][4];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10] && sampling && (token[10].first || pair_key > best_key)) begin
      best_key <= pair_key;
      best_index <= pair_index;
      best_point <= pair_point;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= stage_valid[10] && sampling && token[10].last;
    end
  end

  assign chosen_index = best_index;

  // The checks wait until the module has seen its reset, so that a start from
  // random state cannot trip them before the reset synchronizers have filled.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  // The next sampling scan may start before its centroid is known, so every
  // token must meet the lanes loaded for its own scan at the subtractors.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (32'(load_valid) + 32'(fetch_valid) + 32'(gather_valid) + 32'(scan_valid && !search_gathered) <= 1);
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(minimum_read_request[bank] && minimum_write_request[bank]));
        assert (!(sample_read_hit[bank] && search_read_hit[bank]));
        assert (!(sample_write_hit[bank] && gather_write_hit[bank]));
      end
      assert (!(stage_valid[4] && sampling) || token[4].parity == lane_parity);
      assert (!(fetch_return[3] && chosen_valid));
    end
  end

endmodule
