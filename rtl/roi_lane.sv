// One channel lane of the ROI-align datapath, from corner features to a pooled INT8 value.
module roi_lane #(
  parameter int GROUPS = 2
) (
  input  logic        clk,
  input  logic        valid,
  input  logic [2:0]  group,
  input  logic        first,     // point 0 of a bin
  input  logic [59:0] weights,   // bank k in bits 15k+14:15k, Booth digit i as {negative, two, one}
  input  logic [31:0] features,  // bank k in bits 8k+7:8k, signed
  output logic [7:0]  result
);

  localparam logic [16:0] ROW_ZERO_HIGH = 17'b0_1010_1000_0000_0000;  // sign constant of a product

  // 3:2 COMPRESSOR
  // Bit 16 of a carry falls off, as every sum is taken modulo 2^17.
  function automatic logic [16:0] sum_of(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    sum_of = a ^ b ^ c;
  endfunction

  function automatic logic [16:0] carry_of(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    carry_of = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // E2 INPUT REGISTER
  logic        input_valid;
  logic [2:0]  input_group;
  logic        input_first;
  logic [59:0] input_weights;
  logic [31:0] input_features;

  always_ff @(posedge clk) begin
    input_valid <= valid;
    if (valid) begin
      input_group <= group;
      input_first <= first;
      input_weights <= weights;
      input_features <= features;
    end
  end

  // E3 PRODUCTS IN CARRY-SAVE FORM
  // The 20 Booth rows of the four products pass four levels of 3:2
  // compressors here and three more after the register, so that both
  // stages hold about the same depth.
  logic        product_valid;
  logic [2:0]  product_group;
  logic        product_first;
  logic [16:0] product_vector_zero;
  logic [16:1] product_vector_one;
  logic [16:0] product_vector_two;
  logic [16:4] product_vector_three;
  logic [16:8] product_last_row;             // product 3, digit 4
  logic        product_last_negative;        // product 3, digit 3 negative
  logic [16:0] row [20];                     // product k, digit i in row 5k+i

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic [7:0] feature;
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] partial [5];
    logic [4:0] negative;

    assign feature = input_features[8*k +: 8];
    assign single = {feature[7], feature};
    assign double = {feature, 1'b0};

    // Booth partial products
    for (genvar i = 0; i < 5; i++) begin : g_digit
      logic one;
      logic two;

      assign one = input_weights[15*k + 3*i];
      assign two = input_weights[15*k + 3*i + 1];
      assign negative[i] = input_weights[15*k + 3*i + 2];
      assign partial[i] = (({9{one}} & single) | ({9{two}} & double)) ^ {9{negative[i]}};
    end

    // Rows with inverted sign bits. The sign constant is folded into row 0,
    // and the +1 of a negative digit sits in the free low bits of the next row.
    // Digit 4 is never negative for weights up to 256, so its +1 is left out.
    assign row[5*k] = ROW_ZERO_HIGH | {6'b0, ~partial[0][8], partial[0][8], partial[0]};
    assign row[5*k + 1] = {6'b0, ~partial[1][8], partial[1][7:0], 1'b0, negative[0]};
    assign row[5*k + 2] = {4'b0, ~partial[2][8], partial[2][7:0], 1'b0, negative[1], 2'b0};
    assign row[5*k + 3] = {2'b0, ~partial[3][8], partial[3][7:0], 1'b0, negative[2], 4'b0};
    assign row[5*k + 4] = {~partial[4][8], partial[4][7:0], 1'b0, negative[3], 6'b0};
  end

  // 3:2 compressors, 20 rows to 14, 10, 7 and 5
  logic [16:0] level_one [14];
  logic [16:0] level_two [10];
  logic [16:0] level_three [7];
  logic [16:0] level_four [5];

  for (genvar j = 0; j < 6; j++) begin : g_level_one
    assign level_one[2*j] = sum_of(row[3*j], row[3*j + 1], row[3*j + 2]);
    assign level_one[2*j + 1] = carry_of(row[3*j], row[3*j + 1], row[3*j + 2]);
  end

  assign level_one[12] = row[18];
  assign level_one[13] = row[19];

  for (genvar j = 0; j < 4; j++) begin : g_level_two
    assign level_two[2*j] = sum_of(level_one[3*j], level_one[3*j + 1], level_one[3*j + 2]);
    assign level_two[2*j + 1] = carry_of(level_one[3*j], level_one[3*j + 1], level_one[3*j + 2]);
  end

  assign level_two[8] = level_one[12];
  assign level_two[9] = level_one[13];

  for (genvar j = 0; j < 3; j++) begin : g_level_three
    assign level_three[2*j] = sum_of(level_two[3*j], level_two[3*j + 1], level_two[3*j + 2]);
    assign level_three[2*j + 1] = carry_of(level_two[3*j], level_two[3*j + 1], level_two[3*j + 2]);
  end

  assign level_three[6] = level_two[9];

  for (genvar j = 0; j < 2; j++) begin : g_level_four
    assign level_four[2*j] = sum_of(level_three[3*j], level_three[3*j + 1], level_three[3*j + 2]);
    assign level_four[2*j + 1] = carry_of(level_three[3*j], level_three[3*j + 1], level_three[3*j + 2]);
  end

  assign level_four[4] = level_three[6];

  // Bits that are zero by construction are not registered
  logic [3:0]  unused_carry_low;
  logic [6:0]  unused_row_low;

  assign unused_carry_low = {level_four[1][0], level_four[3][2:0]};
  assign unused_row_low = {level_four[4][7], level_four[4][5:0]};

  always_ff @(posedge clk) begin
    product_valid <= input_valid;
    if (input_valid) begin
      product_group <= input_group;
      product_first <= input_first;
      product_vector_zero <= level_four[0];
      product_vector_one <= level_four[1][16:1];
      product_vector_two <= level_four[2];
      product_vector_three <= level_four[3][16:4];
      product_last_row <= level_four[4][16:8];
      product_last_negative <= level_four[4][6];
    end
  end

  // E4 FOUR-CORNER SUM
  // Five vectors to four, three and two, then one adder
  logic        corner_valid;
  logic [2:0]  corner_group;
  logic        corner_first;
  logic [16:0] corner_sum;
  logic [16:0] product_vector [5];
  logic [16:0] level_five [4];
  logic [16:0] level_six [3];
  logic [16:0] level_seven [2];

  assign product_vector[0] = product_vector_zero;
  assign product_vector[1] = {product_vector_one, 1'b0};
  assign product_vector[2] = product_vector_two;
  assign product_vector[3] = {product_vector_three, 4'b0};
  assign product_vector[4] = {product_last_row, 1'b0, product_last_negative, 6'b0};

  assign level_five[0] = sum_of(product_vector[0], product_vector[1], product_vector[2]);
  assign level_five[1] = carry_of(product_vector[0], product_vector[1], product_vector[2]);
  assign level_five[2] = product_vector[3];
  assign level_five[3] = product_vector[4];

  assign level_six[0] = sum_of(level_five[0], level_five[1], level_five[2]);
  assign level_six[1] = carry_of(level_five[0], level_five[1], level_five[2]);
  assign level_six[2] = level_five[3];

  assign level_seven[0] = sum_of(level_six[0], level_six[1], level_six[2]);
  assign level_seven[1] = carry_of(level_six[0], level_six[1], level_six[2]);

  always_ff @(posedge clk) begin
    corner_valid <= product_valid;
    if (product_valid) begin
      corner_group <= product_group;
      corner_first <= product_first;
      corner_sum <= level_seven[0] + level_seven[1];
    end
  end

  // E5 BIN ACCUMULATORS
  logic        bin_valid;
  logic [2:0]  bin_group;
  logic [18:0] accumulator [GROUPS];
  logic [18:0] accumulator_before;
  logic [18:0] accumulator_next;

  always_comb begin
    accumulator_before = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (!corner_first && corner_group == 3'(g)) begin
        accumulator_before = accumulator[g];
      end
    end
  end

  assign accumulator_next = accumulator_before + {{2{corner_sum[16]}}, corner_sum};

  always_ff @(posedge clk) begin
    bin_valid <= corner_valid;
    if (corner_valid) begin
      bin_group <= corner_group;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (corner_valid && corner_group == 3'(g)) begin
        accumulator[g] <= accumulator_next;
      end
    end
  end

  // E6 ROUND AND SATURATE
  logic [18:0] bin_sum;
  logic        round_up;
  logic [9:0]  rounded;

  always_comb begin
    bin_sum = accumulator[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (bin_group == 3'(g)) begin
        bin_sum = accumulator[g];
      end
    end
  end

  // Ties go to the even quotient
  assign round_up = bin_sum[9] & ((|bin_sum[8:0]) | bin_sum[10]);
  assign rounded = {bin_sum[18], bin_sum[18:10]} + {9'b0, round_up};

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (rounded[9:7] == 3'b000 || rounded[9:7] == 3'b111) begin
        result <= rounded[7:0];
      end else if (rounded[9]) begin
        result <= 8'h80;
      end else begin
        result <= 8'h7F;
      end
    end
  end

endmodule
