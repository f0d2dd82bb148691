// BF16 multiply

module bf16_multiply (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [15:0] in_coef,
  input  logic [15:0] in_value,
  output logic [31:0] product
);

  // Decode both operands
  logic       coef_sign;
  logic       value_sign;
  logic [7:0] coef_exponent;
  logic [7:0] value_exponent;
  logic [6:0] coef_fraction;
  logic [6:0] value_fraction;

  assign coef_sign = in_coef[15];
  assign value_sign = in_value[15];
  assign coef_exponent = in_coef[14:7];
  assign value_exponent = in_value[14:7];
  assign coef_fraction = in_coef[6:0];
  assign value_fraction = in_value[6:0];

  // Classify, flushing subnormal inputs to zero
  logic coef_zero;
  logic value_zero;
  logic coef_top;
  logic value_top;
  logic coef_inf;
  logic value_inf;
  logic coef_nan;
  logic value_nan;

  assign coef_zero = coef_exponent == 8'd0;
  assign value_zero = value_exponent == 8'd0;
  assign coef_top = coef_exponent == 8'd255;
  assign value_top = value_exponent == 8'd255;
  assign coef_inf = coef_top && coef_fraction == 7'd0;
  assign value_inf = value_top && value_fraction == 7'd0;
  assign coef_nan = coef_top && coef_fraction != 7'd0;
  assign value_nan = value_top && value_fraction != 7'd0;

  // Split the significand product in two halves to keep the first stage short
  logic [7:0]  coef_significand;
  logic [7:0]  value_significand;
  logic [11:0] partial_low;
  logic [11:0] partial_high;

  assign coef_significand = {1'b1, coef_fraction};
  assign value_significand = {1'b1, value_fraction};
  assign partial_low = coef_significand * value_significand[3:0];
  assign partial_high = coef_significand * value_significand[7:4];

  // Biased exponent of the product for both positions of the leading one
  logic signed [9:0] exponent_low;
  logic signed [9:0] exponent_high;

  assign exponent_low = $signed({2'b00, coef_exponent}) + $signed({2'b00, value_exponent}) - 10'sd127;
  assign exponent_high = $signed({2'b00, coef_exponent}) + $signed({2'b00, value_exponent}) - 10'sd126;

  // Settle every case but the range of a finite product, a bubble giving -0
  logic finite;
  logic nan;
  logic saturate;

  assign finite = in_valid && !coef_zero && !value_zero && !coef_top && !value_top;
  assign nan = coef_nan || value_nan || (coef_inf && value_zero) || (value_inf && coef_zero);
  assign saturate = in_valid && (coef_top || value_top);

  // Stage 1 registers
  logic        stage1_sign;
  logic        stage1_finite;
  logic        stage1_nan;
  logic        stage1_saturate;
  logic [11:0] stage1_low;
  logic [11:0] stage1_high;
  logic [7:0]  stage1_exponent_low;
  logic [7:0]  stage1_exponent_high;
  logic        stage1_overflow_low;
  logic        stage1_overflow_high;
  logic        stage1_underflow_low;
  logic        stage1_underflow_high;

  always_ff @(posedge clk) begin
    stage1_sign <= !in_valid || (!nan && (coef_sign ^ value_sign));
    stage1_finite <= finite;
    stage1_nan <= in_valid && nan;
    stage1_saturate <= saturate;
    stage1_low <= partial_low;
    stage1_high <= partial_high;
    stage1_exponent_low <= exponent_low[7:0];
    stage1_exponent_high <= exponent_high[7:0];
    stage1_overflow_low <= exponent_low >= 10'sd255;
    stage1_overflow_high <= exponent_high >= 10'sd255;
    stage1_underflow_low <= exponent_low <= 10'sd0;
    stage1_underflow_high <= exponent_high <= 10'sd0;
  end

  // Add the two halves of the significand product
  logic [15:0] significand;

  assign significand = {4'b0000, stage1_low} + {stage1_high, 4'b0000};

  // Normalize to the leading one
  logic        high;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign high = significand[15];
  assign fraction = high ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};
  assign exponent = high ? stage1_exponent_high : stage1_exponent_low;
  assign overflow = high ? stage1_overflow_high : stage1_overflow_low;
  assign underflow = high ? stage1_underflow_high : stage1_underflow_low;

  // Pack the product
  logic normal;
  logic infinite;

  assign normal = stage1_finite && !overflow && !underflow;
  assign infinite = stage1_saturate || (stage1_finite && overflow);

  always_ff @(posedge clk) begin
    product[31] <= stage1_sign;
    product[30:23] <= normal ? exponent : {8{infinite}};
    product[22:0] <= normal ? fraction : {stage1_nan, 22'd0};
  end

endmodule
