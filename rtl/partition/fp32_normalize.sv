// FP32 sum normalization

module fp32_normalize (
  input  logic [27:0] value,
  output logic [26:0] shifted,
  output logic [4:0]  count
);

  logic [27:0] step16;
  logic [27:0] step8;
  logic [27:0] step4;
  logic [27:0] step2;

  // Shift out leading zeros, widest step first
  assign count[4] = value[27:12] == 16'd0;
  assign step16 = count[4] ? {value[11:0], 16'd0} : value;

  assign count[3] = step16[27:20] == 8'd0;
  assign step8 = count[3] ? {step16[19:0], 8'd0} : step16;

  assign count[2] = step8[27:24] == 4'd0;
  assign step4 = count[2] ? {step8[23:0], 4'd0} : step8;

  assign count[1] = step4[27:26] == 2'd0;
  assign step2 = count[1] ? {step4[25:0], 2'd0} : step4;

  // Drop the leading one
  assign count[0] = !step2[27];
  assign shifted = count[0] ? {step2[25:0], 1'b0} : step2[26:0];

endmodule
