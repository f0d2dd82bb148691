// Output stages of one partition
module spmv_output_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_rst_n,
  input  logic        part_res_valid,
  input  logic [63:0] part_res_data,
  input  logic        part_cfg_done,
  input  logic        part_cfg_error,
  input  logic [31:0] part_cfg_rdata,
  input  logic        part_sts_idle,
  input  logic [8:0]  part_bist_fail,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        sts_idle,
  output logic [8:0]  bist_fail
);

  logic        near_res_valid;
  logic [63:0] near_res_data;

  logic        near_cfg_done;
  logic        near_cfg_error;
  logic [31:0] near_cfg_rdata;
  logic        near_sts_idle;
  logic [8:0]  near_bist_fail;

  logic        mid_cfg_done;
  logic        mid_cfg_error;
  logic [31:0] mid_cfg_rdata;
  logic        mid_sts_idle;
  logic [8:0]  mid_bist_fail;

  // result stage beside the partition
  // Its reset is rst_n delayed once, which with the east stage's own reset covers the three
  // cycles in which the partition may still send beats from before its reset.
  spmv_result_stage u_near (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .res_valid_in  (part_res_valid),
    .res_data_in   (part_res_data),
    .res_valid_out (near_res_valid),
    .res_data_out  (near_res_data)
  );

  // port stage at the east edge
  spmv_result_stage u_east (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_valid_in  (near_res_valid),
    .res_data_in   (near_res_data),
    .res_valid_out (res_valid),
    .res_data_out  (res_data)
  );

  // status stage beside the partition
  spmv_status_stage u_status_near (
    .clk           (clk),
    .rst_n         (stage_rst_n),
    .cfg_done_in   (part_cfg_done),
    .cfg_error_in  (part_cfg_error),
    .cfg_rdata_in  (part_cfg_rdata),
    .sts_idle_in   (part_sts_idle),
    .bist_fail_in  (part_bist_fail),
    .cfg_done_out  (near_cfg_done),
    .cfg_error_out (near_cfg_error),
    .cfg_rdata_out (near_cfg_rdata),
    .sts_idle_out  (near_sts_idle),
    .bist_fail_out (near_bist_fail)
  );

  // status stage in the north strip above the partition's column
  spmv_status_stage u_status_mid (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_done_in   (near_cfg_done),
    .cfg_error_in  (near_cfg_error),
    .cfg_rdata_in  (near_cfg_rdata),
    .sts_idle_in   (near_sts_idle),
    .bist_fail_in  (near_bist_fail),
    .cfg_done_out  (mid_cfg_done),
    .cfg_error_out (mid_cfg_error),
    .cfg_rdata_out (mid_cfg_rdata),
    .sts_idle_out  (mid_sts_idle),
    .bist_fail_out (mid_bist_fail)
  );

  // status stage in the middle of the north strip
  spmv_status_stage u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_done_in   (mid_cfg_done),
    .cfg_error_in  (mid_cfg_error),
    .cfg_rdata_in  (mid_cfg_rdata),
    .sts_idle_in   (mid_sts_idle),
    .bist_fail_in  (mid_bist_fail),
    .cfg_done_out  (cfg_done),
    .cfg_error_out (cfg_error),
    .cfg_rdata_out (cfg_rdata),
    .sts_idle_out  (sts_idle),
    .bist_fail_out (bist_fail)
  );

endmodule
