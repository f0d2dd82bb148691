// Result merger
module spmv_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   stage_rst_n,
  input  logic [7:0]   part_res_valid,
  input  logic [511:0] part_res_data,
  input  logic [7:0]   part_cfg_done,
  input  logic [7:0]   part_cfg_error,
  input  logic [255:0] part_cfg_rdata,
  input  logic [7:0]   part_sts_idle,
  input  logic [71:0]  part_bist_fail,
  output logic [7:0]   res_valid,
  output logic [511:0] res_data,
  output logic [7:0]   cfg_done,
  output logic [7:0]   cfg_error,
  output logic [255:0] cfg_rdata,
  output logic [7:0]   sts_idle,
  output logic [71:0]  bist_fail
);

  // partition 0
  spmv_output_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[0]),
    .part_res_valid (part_res_valid[0]),
    .part_res_data  (part_res_data[63:0]),
    .part_cfg_done  (part_cfg_done[0]),
    .part_cfg_error (part_cfg_error[0]),
    .part_cfg_rdata (part_cfg_rdata[31:0]),
    .part_sts_idle  (part_sts_idle[0]),
    .part_bist_fail (part_bist_fail[8:0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[63:0]),
    .cfg_done       (cfg_done[0]),
    .cfg_error      (cfg_error[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .sts_idle       (sts_idle[0]),
    .bist_fail      (bist_fail[8:0])
  );

  // partition 1
  spmv_output_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[1]),
    .part_res_valid (part_res_valid[1]),
    .part_res_data  (part_res_data[127:64]),
    .part_cfg_done  (part_cfg_done[1]),
    .part_cfg_error (part_cfg_error[1]),
    .part_cfg_rdata (part_cfg_rdata[63:32]),
    .part_sts_idle  (part_sts_idle[1]),
    .part_bist_fail (part_bist_fail[17:9]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[127:64]),
    .cfg_done       (cfg_done[1]),
    .cfg_error      (cfg_error[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .sts_idle       (sts_idle[1]),
    .bist_fail      (bist_fail[17:9])
  );

  // partition 2
  spmv_output_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[2]),
    .part_res_valid (part_res_valid[2]),
    .part_res_data  (part_res_data[191:128]),
    .part_cfg_done  (part_cfg_done[2]),
    .part_cfg_error (part_cfg_error[2]),
    .part_cfg_rdata (part_cfg_rdata[95:64]),
    .part_sts_idle  (part_sts_idle[2]),
    .part_bist_fail (part_bist_fail[26:18]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[191:128]),
    .cfg_done       (cfg_done[2]),
    .cfg_error      (cfg_error[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .sts_idle       (sts_idle[2]),
    .bist_fail      (bist_fail[26:18])
  );

  // partition 3
  spmv_output_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[3]),
    .part_res_valid (part_res_valid[3]),
    .part_res_data  (part_res_data[255:192]),
    .part_cfg_done  (part_cfg_done[3]),
    .part_cfg_error (part_cfg_error[3]),
    .part_cfg_rdata (part_cfg_rdata[127:96]),
    .part_sts_idle  (part_sts_idle[3]),
    .part_bist_fail (part_bist_fail[35:27]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[255:192]),
    .cfg_done       (cfg_done[3]),
    .cfg_error      (cfg_error[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .sts_idle       (sts_idle[3]),
    .bist_fail      (bist_fail[35:27])
  );

  // partition 4
  spmv_output_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[4]),
    .part_res_valid (part_res_valid[4]),
    .part_res_data  (part_res_data[319:256]),
    .part_cfg_done  (part_cfg_done[4]),
    .part_cfg_error (part_cfg_error[4]),
    .part_cfg_rdata (part_cfg_rdata[159:128]),
    .part_sts_idle  (part_sts_idle[4]),
    .part_bist_fail (part_bist_fail[44:36]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[319:256]),
    .cfg_done       (cfg_done[4]),
    .cfg_error      (cfg_error[4]),
    .cfg_rdata      (cfg_rdata[159:128]),
    .sts_idle       (sts_idle[4]),
    .bist_fail      (bist_fail[44:36])
  );

  // partition 5
  spmv_output_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[5]),
    .part_res_valid (part_res_valid[5]),
    .part_res_data  (part_res_data[383:320]),
    .part_cfg_done  (part_cfg_done[5]),
    .part_cfg_error (part_cfg_error[5]),
    .part_cfg_rdata (part_cfg_rdata[191:160]),
    .part_sts_idle  (part_sts_idle[5]),
    .part_bist_fail (part_bist_fail[53:45]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[383:320]),
    .cfg_done       (cfg_done[5]),
    .cfg_error      (cfg_error[5]),
    .cfg_rdata      (cfg_rdata[191:160]),
    .sts_idle       (sts_idle[5]),
    .bist_fail      (bist_fail[53:45])
  );

  // partition 6
  spmv_output_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[6]),
    .part_res_valid (part_res_valid[6]),
    .part_res_data  (part_res_data[447:384]),
    .part_cfg_done  (part_cfg_done[6]),
    .part_cfg_error (part_cfg_error[6]),
    .part_cfg_rdata (part_cfg_rdata[223:192]),
    .part_sts_idle  (part_sts_idle[6]),
    .part_bist_fail (part_bist_fail[62:54]),
    .res_valid      (res_valid[6]),
    .res_data       (res_data[447:384]),
    .cfg_done       (cfg_done[6]),
    .cfg_error      (cfg_error[6]),
    .cfg_rdata      (cfg_rdata[223:192]),
    .sts_idle       (sts_idle[6]),
    .bist_fail      (bist_fail[62:54])
  );

  // partition 7
  spmv_output_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n[7]),
    .part_res_valid (part_res_valid[7]),
    .part_res_data  (part_res_data[511:448]),
    .part_cfg_done  (part_cfg_done[7]),
    .part_cfg_error (part_cfg_error[7]),
    .part_cfg_rdata (part_cfg_rdata[255:224]),
    .part_sts_idle  (part_sts_idle[7]),
    .part_bist_fail (part_bist_fail[71:63]),
    .res_valid      (res_valid[7]),
    .res_data       (res_data[511:448]),
    .cfg_done       (cfg_done[7]),
    .cfg_error      (cfg_error[7]),
    .cfg_rdata      (cfg_rdata[255:224]),
    .sts_idle       (sts_idle[7]),
    .bist_fail      (bist_fail[71:63])
  );

endmodule
