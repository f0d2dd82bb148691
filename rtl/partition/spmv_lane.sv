// Multiply-accumulate lane

module spmv_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_coef,
  input  logic [15:0] in_value,
  output logic        out_valid,
  output logic [31:0] out_sum
);

  // Product, -0 for a bubble
  logic [31:0] product;

  bf16_multiply u_multiply (
    .clk      (clk),
    .in_valid (in_valid),
    .in_coef  (in_coef),
    .in_value (in_value),
    .product  (product)
  );

  // Delay the first flag to the second multiply stage, where it restarts the loop
  logic restart;

  always_ff @(posedge clk) begin
    restart <= in_valid && in_first;
  end

  // Accumulate four interleaved sums
  fp32_add_loop u_add_loop (
    .clk     (clk),
    .addend  (product),
    .restart (restart),
    .sum     (out_sum)
  );

  // Carry the last flag through two multiply and four add stages
  logic [5:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 6'd0;
    end else begin
      last <= {last[4:0], in_valid && in_last};
    end
  end

  assign out_valid = last[5];

endmodule
