// One MAC column: feature register, byte select and four INT8 multiply-accumulate lanes.
module pca_cluster_column (
  input  logic clk,
  input  logic rst,
  input  logic load_enable,
  input  logic [1:0] load_word,
  input  logic [63:0] load_data,
  input  logic select_valid,
  input  logic [4:0] select_index,
  input  logic select_last,
  input  logic [31:0] weights,
  output logic [95:0] hold_sums
);

  // FEATURE REGISTER
  logic [255:0] features;

  always_ff @(posedge clk) begin
    // Constant word selects, because Yosys turns a variable one into a shift by a negative amount
    for (int word = 0; word < 4; word++) begin
      if (load_enable && load_word == 2'(word)) begin
        features[64*word +: 64] <= load_data;
      end
    end
  end

  // INPUT SELECT
  logic [7:0] feature_byte;
  logic multiply_valid;
  logic multiply_last;

  always_ff @(posedge clk) begin
    feature_byte <= features[8*select_index +: 8];
    multiply_last <= select_last;
  end

  // MULTIPLY
  // The weight is split into a low (unsigned) and a high (signed) nibble, and the two partial
  // products are added in the next stage to keep each stage short.
  logic [47:0] low_products;
  logic [47:0] high_products;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      low_products[12*lane +: 12] <= $signed(feature_byte) * $signed({1'b0, weights[8*lane +: 4]});
      high_products[12*lane +: 12] <= $signed(feature_byte) * $signed(weights[8*lane+4 +: 4]);
    end
    product_last <= multiply_last;
  end

  // PRODUCT
  logic [63:0] products;
  logic accumulate_valid;
  logic accumulate_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      products[16*lane +: 16] <= 16'($signed(low_products[12*lane +: 12]))
                                 + (16'($signed(high_products[12*lane +: 12])) << 4);
    end
    accumulate_last <= product_last;
  end

  // ACCUMULATE
  // The last add of a group goes to the hold register and clears the running sums. The group
  // controls then only gate the adder output, which keeps their fanout off the adder.
  logic [95:0] sums;
  logic [95:0] totals;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      totals[24*lane +: 24] = sums[24*lane +: 24] + 24'($signed(products[16*lane +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums <= '0;
    end else if (accumulate_valid) begin
      sums <= accumulate_last ? '0 : totals;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid && accumulate_last) begin
      hold_sums <= totals;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      multiply_valid <= select_valid;
      product_valid <= multiply_valid;
      accumulate_valid <= product_valid;
    end
  end

endmodule
