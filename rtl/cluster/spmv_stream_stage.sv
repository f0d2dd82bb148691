// Band and vector stream stage
module spmv_stream_stage (
  input  logic        clk,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  input  logic        band_valid_in,
  input  logic [63:0] band_data_in,
  input  logic        vec_valid_in,
  input  logic [63:0] vec_data_in,
  output logic        band_valid_out,
  output logic [63:0] band_data_out,
  output logic        vec_valid_out,
  output logic [63:0] vec_data_out,
  input  logic        band_credit_in,
  input  logic        vec_credit_in,
  output logic        band_credit_out,
  output logic        vec_credit_out
);

  logic rst_late_n;

  // delay the reset toward the partition
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
    rst_late_n <= rst_out_n;
  end

  // forward words
  // The partition leaves reset two cycles after the port does, so a word taken in those
  // cycles would reach it in its first cycles out of reset. Dropping words while the reset
  // or either delayed copy is low closes that window, even after a reset of one cycle.
  always_ff @(posedge clk) begin
    if (!(rst_in_n && rst_out_n && rst_late_n)) begin
      band_valid_out <= 1'b0;
      vec_valid_out <= 1'b0;
    end else begin
      band_valid_out <= band_valid_in;
      vec_valid_out <= vec_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    band_data_out <= band_data_in;
    vec_data_out <= vec_data_in;
  end

  // return credits
  // The partition sees a reset two cycles after the port does, so credits it raises in
  // that time are stale. Clearing on both the stage's reset and its delayed copy drops
  // them, even after a reset of one cycle.
  always_ff @(posedge clk) begin
    if (!(rst_in_n && rst_out_n)) begin
      band_credit_out <= 1'b0;
      vec_credit_out <= 1'b0;
    end else begin
      band_credit_out <= band_credit_in;
      vec_credit_out <= vec_credit_in;
    end
  end

endmodule
