// Result stream stage
module spmv_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid_in,
  input  logic [63:0] res_data_in,
  output logic        res_valid_out,
  output logic [63:0] res_data_out
);

  logic rst_late_n;

  // delay the reset by one cycle
  always_ff @(posedge clk) begin
    rst_late_n <= rst_n;
  end

  // drop beats the partition sent before its own reset reached it
  always_ff @(posedge clk) begin
    if (!(rst_n && rst_late_n)) begin
      res_valid_out <= 1'b0;
    end else begin
      res_valid_out <= res_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    res_data_out <= res_data_in;
  end

endmodule
