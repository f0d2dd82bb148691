// Partition stand-in with an unreset result valid

module spmv_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_valid,
  input  logic [63:0] band_data,
  output logic        band_credit,
  input  logic        vec_valid,
  input  logic [63:0] vec_data,
  output logic        vec_credit,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        sts_idle,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  output logic [8:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Count band words in a group
  // The count has no reset, so res_valid stays unknown after rst_n.
  logic [1:0] count;

  always_ff @(posedge clk) begin
    count <= count + band_valid;
  end

  always_ff @(posedge clk) begin
    res_valid <= count == 2'd3;
  end

  // Answer register requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_valid;
    end
  end

  // Hold the other outputs
  assign band_credit = 1'b0;
  assign vec_credit = 1'b0;
  assign res_data = band_data;
  assign cfg_error = 1'b0;
  assign cfg_rdata = 32'd0;
  assign sts_idle = rst_n;
  assign bist_fail = 9'd0;
  assign scan_out = 8'd0;

endmodule
