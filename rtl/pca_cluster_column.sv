// One MAC column: feature register, byte select and four INT8 multiply-accumulate lanes.
module pca_cluster_column (
  input  logic clk,
  input  logic rst,
  input  logic load_enable,
  input  logic [1:0] load_word,
  input  logic [63:0] load_data,
  input  logic select_valid,
  input  logic [4:0] select_index,
  input  logic select_first,
  input  logic select_last,
  input  logic [63:0] weight_word,
  output logic [95:0] hold_sums
);

  // FEATURE REGISTER
  logic [3:0][63:0] features;

  always_ff @(posedge clk) begin
    if (load_enable) begin
      features[load_word] <= load_data;
    end
  end

  // INPUT SELECT
  // Every column keeps its own copy of the four weights to keep the broadcast fanout off the multiply.
  logic [7:0] feature_byte;
  logic [31:0] weights;
  logic multiply_valid;
  logic multiply_first;
  logic multiply_last;

  always_ff @(posedge clk) begin
    feature_byte <= features[select_index[4:3]][8*select_index[2:0] +: 8];
    weights <= select_index[0] ? weight_word[63:32] : weight_word[31:0];
    multiply_first <= select_first;
    multiply_last <= select_last;
  end

  // MULTIPLY
  // The product is kept as two partial products on the low (unsigned) and high (signed) weight
  // nibbles, so the final add of the multiply moves into the accumulate stage.
  logic [3:0][11:0] low_products;
  logic [3:0][11:0] high_products;
  logic accumulate_valid;
  logic accumulate_first;
  logic accumulate_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      low_products[lane] <= $signed(feature_byte) * $signed({1'b0, weights[8*lane +: 4]});
      high_products[lane] <= $signed(feature_byte) * $signed(weights[8*lane+4 +: 4]);
    end
    accumulate_first <= multiply_first;
    accumulate_last <= multiply_last;
  end

  // ACCUMULATE
  logic [3:0][23:0] sums;
  logic hold_valid;

  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        sums[lane] <= (accumulate_first ? 24'd0 : sums[lane])
                      + 24'($signed(low_products[lane]))
                      + (24'($signed(high_products[lane])) << 4);
      end
    end
  end

  // GROUP RESULT
  always_ff @(posedge clk) begin
    if (hold_valid) begin
      hold_sums <= sums;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      multiply_valid <= select_valid;
      accumulate_valid <= multiply_valid;
      hold_valid <= accumulate_valid & accumulate_last;
    end
  end

endmodule
