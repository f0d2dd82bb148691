// FP32 accumulate loop

module fp32_add_loop (
  input  logic        clk,
  input  logic [31:0] addend,
  input  logic        restart,
  output logic [31:0] sum
);

  logic [31:0] feedback;

  // Stage 1: order the operands by magnitude

  logic       addend_sign;
  logic       feedback_sign;
  logic [7:0] addend_exponent;
  logic [7:0] feedback_exponent;

  assign addend_sign = addend[31];
  assign feedback_sign = feedback[31];
  assign addend_exponent = addend[30:23];
  assign feedback_exponent = feedback[30:23];

  // Classify both operands
  logic addend_top;
  logic feedback_top;
  logic addend_nan;
  logic feedback_nan;
  logic addend_inf;
  logic feedback_inf;

  assign addend_top = addend_exponent == 8'd255;
  assign feedback_top = feedback_exponent == 8'd255;
  assign addend_nan = addend_top && addend[22:0] != 23'd0;
  assign feedback_nan = feedback_top && feedback[22:0] != 23'd0;
  assign addend_inf = addend_top && addend[22:0] == 23'd0;
  assign feedback_inf = feedback_top && feedback[22:0] == 23'd0;

  // Compare magnitudes as integers, then swap so that the big operand leads
  logic        swap;
  logic [23:0] addend_significand;
  logic [23:0] feedback_significand;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  big_exponent;
  logic        big_sign;

  assign swap = addend[30:0] < feedback[30:0];
  assign addend_significand = {addend_exponent != 8'd0, addend[22:0]};
  assign feedback_significand = {feedback_exponent != 8'd0, feedback[22:0]};
  assign big_significand = swap ? feedback_significand : addend_significand;
  assign small_significand = swap ? addend_significand : feedback_significand;
  assign big_exponent = swap ? feedback_exponent : addend_exponent;
  assign big_sign = swap ? feedback_sign : addend_sign;

  // Exponent difference, positive either way, saturated at 31
  logic       addend_behind;
  logic [7:0] addend_lead;
  logic [7:0] feedback_lead;
  logic [7:0] difference;
  logic [4:0] shift;

  assign {addend_behind, addend_lead} = {1'b0, addend_exponent} - {1'b0, feedback_exponent};
  assign feedback_lead = feedback_exponent - addend_exponent;
  assign difference = addend_behind ? feedback_lead : addend_lead;
  assign shift = difference[4:0] | {5{difference[7:5] != 3'd0}};

  // Subtract as the complement of the complemented big operand plus the small one
  logic subtract;

  assign subtract = addend_sign ^ feedback_sign;

  // Stage 1 registers
  logic [23:0] stage1_big;
  logic [23:0] stage1_small;
  logic [4:0]  stage1_shift;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_big <= big_significand ^ {24{subtract}};
    stage1_small <= small_significand;
    stage1_shift <= shift;
    stage1_exponent <= big_exponent;
    stage1_sign <= big_sign;
    stage1_subtract <= subtract;
    stage1_zero_sign <= addend_sign && feedback_sign;
    stage1_nan <= addend_nan || feedback_nan || (addend_inf && feedback_inf && subtract);
    stage1_inf <= addend_inf || feedback_inf;
    stage1_inf_sign <= addend_inf ? addend_sign : feedback_sign;
  end

  // Stage 2: align the small operand and add

  // Keep a guard and a round bit
  logic [25:0] aligned;

  assign aligned = {stage1_small, 2'b00} >> stage1_shift;

  // Fold every bit shifted past the round bit into a sticky bit, apart from the shifter
  logic [23:0] below_round;
  logic        sticky;

  for (genvar i = 0; i < 24; i++) begin : g_below_round
    assign below_round[i] = stage1_shift > 5'(i + 2);
  end

  assign sticky = (stage1_small & below_round) != 24'd0;

  // Add, where a subtraction gives the complement of the difference
  logic [27:0] raw_sum;

  assign raw_sum = {stage1_subtract, stage1_big, {3{stage1_subtract}}} + {1'b0, aligned, sticky};

  // Stage 2 registers
  logic [27:0] stage2_sum;
  logic        stage2_subtract;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= raw_sum;
    stage2_subtract <= stage1_subtract;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // Stage 3: normalize

  // Undo the complement of a subtraction, which never leaves a negative sum
  logic [27:0] total;
  logic        zero;

  assign total = stage2_sum ^ {28{stage2_subtract}};
  assign zero = total == 28'd0;

  logic [26:0] normalized;
  logic [4:0]  leading_zeros;

  fp32_normalize u_normalize (
    .value   (total),
    .shifted (normalized),
    .count   (leading_zeros)
  );

  // Settle the sign and the special cases ahead of rounding
  logic result_sign;

  always_comb begin
    if (stage2_nan) begin
      result_sign = 1'b0;
    end else if (stage2_inf) begin
      result_sign = stage2_inf_sign;
    end else if (zero) begin
      result_sign = stage2_zero_sign;
    end else begin
      result_sign = stage2_sign;
    end
  end

  // Stage 3 registers
  logic [22:0] stage3_fraction;
  logic        stage3_round;
  logic        stage3_sticky;
  logic [4:0]  stage3_leading_zeros;
  logic [8:0]  stage3_exponent;
  logic        stage3_sign;
  logic        stage3_zero;
  logic        stage3_nan;
  logic        stage3_special;

  always_ff @(posedge clk) begin
    stage3_fraction <= normalized[26:4];
    stage3_round <= normalized[3];
    stage3_sticky <= normalized[2:0] != 3'd0;
    stage3_leading_zeros <= leading_zeros;
    stage3_exponent <= {1'b0, stage2_exponent} + 9'd1;
    stage3_sign <= result_sign;
    stage3_zero <= zero;
    stage3_nan <= stage2_nan;
    stage3_special <= stage2_nan || stage2_inf;
  end

  // Stage 4: round, pack and feed back

  // Round to nearest, ties to even
  logic round_up;

  assign round_up = stage3_round && (stage3_sticky || stage3_fraction[0]);

  // Increment with a flat carry per bit, since a rippled carry is the longest path of the loop
  logic [23:0] ones_below;
  logic [22:0] rounded;
  logic        carry;

  assign ones_below[0] = 1'b1;

  for (genvar i = 1; i < 24; i++) begin : g_ones_below
    assign ones_below[i] = stage3_fraction[i-1:0] == {i{1'b1}};
  end

  assign rounded = stage3_fraction ^ ({23{round_up}} & ones_below[22:0]);
  assign carry = round_up && ones_below[23];

  // Exponent with and without the rounding carry
  logic signed [9:0] exponent;
  logic [7:0]        exponent_carry;
  logic [7:0]        exponent_final;

  assign exponent = $signed({1'b0, stage3_exponent}) - $signed({5'b00000, stage3_leading_zeros});
  assign exponent_carry = exponent[7:0] + 8'd1;
  assign exponent_final = carry ? exponent_carry : exponent[7:0];

  // Range checks, where a result below 2^-126 is exact and never rounds
  logic overflow;
  logic underflow;
  logic saturate;
  logic normal;

  assign overflow = exponent >= 10'sd255 || (exponent == 10'sd254 && carry);
  assign underflow = exponent <= 10'sd0;
  assign saturate = stage3_special || overflow;
  assign normal = !stage3_special && !stage3_zero && !overflow && !underflow;

  // Pack the result
  logic [31:0] result;

  assign result[31] = stage3_sign;
  assign result[30:23] = normal ? exponent_final : {8{saturate}};
  assign result[22:0] = normal ? rounded : {stage3_nan, 22'd0};

  // Stage 4 registers, the feedback restarting at -0 for a first diagonal
  always_ff @(posedge clk) begin
    feedback <= restart ? 32'h8000_0000 : result;
    sum <= result;
  end

endmodule
