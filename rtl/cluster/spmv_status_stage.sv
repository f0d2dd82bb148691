// Register response and status stage
module spmv_status_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_done_in,
  input  logic        cfg_error_in,
  input  logic [31:0] cfg_rdata_in,
  input  logic        sts_idle_in,
  input  logic [8:0]  bist_fail_in,
  output logic        cfg_done_out,
  output logic        cfg_error_out,
  output logic [31:0] cfg_rdata_out,
  output logic        sts_idle_out,
  output logic [8:0]  bist_fail_out
);

  logic rst_late_n;

  // delay the reset by one cycle
  always_ff @(posedge clk) begin
    rst_late_n <= rst_n;
  end

  // drop what the partition sent before its own reset reached it
  always_ff @(posedge clk) begin
    if (!(rst_n && rst_late_n)) begin
      cfg_done_out <= 1'b0;
      cfg_error_out <= 1'b0;
      sts_idle_out <= 1'b0;
      bist_fail_out <= 9'd0;
    end else begin
      cfg_done_out <= cfg_done_in;
      cfg_error_out <= cfg_error_in;
      sts_idle_out <= sts_idle_in;
      bist_fail_out <= bist_fail_in;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_out <= cfg_rdata_in;
  end

endmodule
