// Iloilo-SPMV cluster
module spmv_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   band_valid,
  input  logic [511:0] band_data,
  output logic [7:0]   band_credit,
  input  logic [7:0]   vec_valid,
  input  logic [511:0] vec_data,
  output logic [7:0]   vec_credit,
  output logic [7:0]   res_valid,
  output logic [511:0] res_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // register crossing
  logic         request;
  logic [9:0]   request_addr;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         reset_flag;
  logic         reset_flag_ack;

  // cluster side of the partition ports
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_done;
  logic [7:0]   cfg_error;
  logic [255:0] cfg_rdata;
  logic [7:0]   sts_idle;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_failed;
  logic [71:0]  bist_result;
  logic         bist_mode;
  logic         bist_read;
  logic         bist_write;
  logic [6:0]   bist_addr;
  logic         bist_data;
  logic [71:0]  bist_fail;
  logic [7:0]   stage_rst_n;

  // partition pins
  logic [7:0]   part_rst_n;
  logic [7:0]   part_band_valid;
  logic [511:0] part_band_data;
  logic [7:0]   part_band_credit;
  logic [7:0]   part_vec_valid;
  logic [511:0] part_vec_data;
  logic [7:0]   part_vec_credit;
  logic [7:0]   part_res_valid;
  logic [511:0] part_res_data;
  logic [7:0]   part_cfg_valid;
  logic [7:0]   part_cfg_write;
  logic [47:0]  part_cfg_addr;
  logic [255:0] part_cfg_wdata;
  logic [7:0]   part_cfg_done;
  logic [7:0]   part_cfg_error;
  logic [255:0] part_cfg_rdata;
  logic [7:0]   part_sts_idle;
  logic [7:0]   part_bist_mode;
  logic [7:0]   part_bist_read;
  logic [7:0]   part_bist_write;
  logic [55:0]  part_bist_addr;
  logic [7:0]   part_bist_data;
  logic [71:0]  part_bist_fail;

  // scan chains 0 to 7 run through the partitions in order
  logic [71:0]  scan_chain;

  assign scan_chain[7:0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[71:64];
  assign scan_out[8] = 1'b0;

  // APB register block
  spmv_apb_pclk u_apb_pclk (
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reset_flag     (reset_flag),
    .reset_flag_ack (reset_flag_ack)
  );

  spmv_apb_clk u_apb_clk (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reset_flag     (reset_flag),
    .reset_flag_ack (reset_flag_ack),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .sts_idle       (sts_idle),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed),
    .bist_result    (bist_result)
  );

  // memory test controller
  spmv_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .fail_in    (bist_fail),
    .running    (bist_running),
    .done       (bist_done),
    .failed     (bist_failed),
    .result     (bist_result),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // stream distributor
  spmv_distributor u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .band_valid       (band_valid),
    .band_data        (band_data),
    .band_credit      (band_credit),
    .vec_valid        (vec_valid),
    .vec_data         (vec_data),
    .vec_credit       (vec_credit),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .bist_mode        (bist_mode),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .stage_rst_n      (stage_rst_n),
    .part_rst_n       (part_rst_n),
    .part_band_valid  (part_band_valid),
    .part_band_data   (part_band_data),
    .part_band_credit (part_band_credit),
    .part_vec_valid   (part_vec_valid),
    .part_vec_data    (part_vec_data),
    .part_vec_credit  (part_vec_credit),
    .part_cfg_valid   (part_cfg_valid),
    .part_cfg_write   (part_cfg_write),
    .part_cfg_addr    (part_cfg_addr),
    .part_cfg_wdata   (part_cfg_wdata),
    .part_bist_mode   (part_bist_mode),
    .part_bist_read   (part_bist_read),
    .part_bist_write  (part_bist_write),
    .part_bist_addr   (part_bist_addr),
    .part_bist_data   (part_bist_data)
  );

  // result merger
  spmv_merger u_merger (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_rst_n    (stage_rst_n),
    .part_res_valid (part_res_valid),
    .part_res_data  (part_res_data),
    .part_cfg_done  (part_cfg_done),
    .part_cfg_error (part_cfg_error),
    .part_cfg_rdata (part_cfg_rdata),
    .part_sts_idle  (part_sts_idle),
    .part_bist_fail (part_bist_fail),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .sts_idle       (sts_idle),
    .bist_fail      (bist_fail)
  );

  // partition 0
  spmv_partition u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .band_valid  (part_band_valid[0]),
    .band_data   (part_band_data[63:0]),
    .band_credit (part_band_credit[0]),
    .vec_valid   (part_vec_valid[0]),
    .vec_data    (part_vec_data[63:0]),
    .vec_credit  (part_vec_credit[0]),
    .res_valid   (part_res_valid[0]),
    .res_data    (part_res_data[63:0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_write   (part_cfg_write[0]),
    .cfg_addr    (part_cfg_addr[5:0]),
    .cfg_wdata   (part_cfg_wdata[31:0]),
    .cfg_done    (part_cfg_done[0]),
    .cfg_error   (part_cfg_error[0]),
    .cfg_rdata   (part_cfg_rdata[31:0]),
    .sts_idle    (part_sts_idle[0]),
    .bist_mode   (part_bist_mode[0]),
    .bist_read   (part_bist_read[0]),
    .bist_write  (part_bist_write[0]),
    .bist_addr   (part_bist_addr[6:0]),
    .bist_data   (part_bist_data[0]),
    .bist_fail   (part_bist_fail[8:0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7:0]),
    .scan_out    (scan_chain[15:8])
  );

  // partition 1
  spmv_partition u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .band_valid  (part_band_valid[1]),
    .band_data   (part_band_data[127:64]),
    .band_credit (part_band_credit[1]),
    .vec_valid   (part_vec_valid[1]),
    .vec_data    (part_vec_data[127:64]),
    .vec_credit  (part_vec_credit[1]),
    .res_valid   (part_res_valid[1]),
    .res_data    (part_res_data[127:64]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_write   (part_cfg_write[1]),
    .cfg_addr    (part_cfg_addr[11:6]),
    .cfg_wdata   (part_cfg_wdata[63:32]),
    .cfg_done    (part_cfg_done[1]),
    .cfg_error   (part_cfg_error[1]),
    .cfg_rdata   (part_cfg_rdata[63:32]),
    .sts_idle    (part_sts_idle[1]),
    .bist_mode   (part_bist_mode[1]),
    .bist_read   (part_bist_read[1]),
    .bist_write  (part_bist_write[1]),
    .bist_addr   (part_bist_addr[13:7]),
    .bist_data   (part_bist_data[1]),
    .bist_fail   (part_bist_fail[17:9]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[15:8]),
    .scan_out    (scan_chain[23:16])
  );

  // partition 2
  spmv_partition u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .band_valid  (part_band_valid[2]),
    .band_data   (part_band_data[191:128]),
    .band_credit (part_band_credit[2]),
    .vec_valid   (part_vec_valid[2]),
    .vec_data    (part_vec_data[191:128]),
    .vec_credit  (part_vec_credit[2]),
    .res_valid   (part_res_valid[2]),
    .res_data    (part_res_data[191:128]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_write   (part_cfg_write[2]),
    .cfg_addr    (part_cfg_addr[17:12]),
    .cfg_wdata   (part_cfg_wdata[95:64]),
    .cfg_done    (part_cfg_done[2]),
    .cfg_error   (part_cfg_error[2]),
    .cfg_rdata   (part_cfg_rdata[95:64]),
    .sts_idle    (part_sts_idle[2]),
    .bist_mode   (part_bist_mode[2]),
    .bist_read   (part_bist_read[2]),
    .bist_write  (part_bist_write[2]),
    .bist_addr   (part_bist_addr[20:14]),
    .bist_data   (part_bist_data[2]),
    .bist_fail   (part_bist_fail[26:18]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[23:16]),
    .scan_out    (scan_chain[31:24])
  );

  // partition 3
  spmv_partition u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .band_valid  (part_band_valid[3]),
    .band_data   (part_band_data[255:192]),
    .band_credit (part_band_credit[3]),
    .vec_valid   (part_vec_valid[3]),
    .vec_data    (part_vec_data[255:192]),
    .vec_credit  (part_vec_credit[3]),
    .res_valid   (part_res_valid[3]),
    .res_data    (part_res_data[255:192]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_write   (part_cfg_write[3]),
    .cfg_addr    (part_cfg_addr[23:18]),
    .cfg_wdata   (part_cfg_wdata[127:96]),
    .cfg_done    (part_cfg_done[3]),
    .cfg_error   (part_cfg_error[3]),
    .cfg_rdata   (part_cfg_rdata[127:96]),
    .sts_idle    (part_sts_idle[3]),
    .bist_mode   (part_bist_mode[3]),
    .bist_read   (part_bist_read[3]),
    .bist_write  (part_bist_write[3]),
    .bist_addr   (part_bist_addr[27:21]),
    .bist_data   (part_bist_data[3]),
    .bist_fail   (part_bist_fail[35:27]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[31:24]),
    .scan_out    (scan_chain[39:32])
  );

  // partition 4
  spmv_partition u_part4 (
    .clk         (clk),
    .rst_n       (part_rst_n[4]),
    .band_valid  (part_band_valid[4]),
    .band_data   (part_band_data[319:256]),
    .band_credit (part_band_credit[4]),
    .vec_valid   (part_vec_valid[4]),
    .vec_data    (part_vec_data[319:256]),
    .vec_credit  (part_vec_credit[4]),
    .res_valid   (part_res_valid[4]),
    .res_data    (part_res_data[319:256]),
    .cfg_valid   (part_cfg_valid[4]),
    .cfg_write   (part_cfg_write[4]),
    .cfg_addr    (part_cfg_addr[29:24]),
    .cfg_wdata   (part_cfg_wdata[159:128]),
    .cfg_done    (part_cfg_done[4]),
    .cfg_error   (part_cfg_error[4]),
    .cfg_rdata   (part_cfg_rdata[159:128]),
    .sts_idle    (part_sts_idle[4]),
    .bist_mode   (part_bist_mode[4]),
    .bist_read   (part_bist_read[4]),
    .bist_write  (part_bist_write[4]),
    .bist_addr   (part_bist_addr[34:28]),
    .bist_data   (part_bist_data[4]),
    .bist_fail   (part_bist_fail[44:36]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[39:32]),
    .scan_out    (scan_chain[47:40])
  );

  // partition 5
  spmv_partition u_part5 (
    .clk         (clk),
    .rst_n       (part_rst_n[5]),
    .band_valid  (part_band_valid[5]),
    .band_data   (part_band_data[383:320]),
    .band_credit (part_band_credit[5]),
    .vec_valid   (part_vec_valid[5]),
    .vec_data    (part_vec_data[383:320]),
    .vec_credit  (part_vec_credit[5]),
    .res_valid   (part_res_valid[5]),
    .res_data    (part_res_data[383:320]),
    .cfg_valid   (part_cfg_valid[5]),
    .cfg_write   (part_cfg_write[5]),
    .cfg_addr    (part_cfg_addr[35:30]),
    .cfg_wdata   (part_cfg_wdata[191:160]),
    .cfg_done    (part_cfg_done[5]),
    .cfg_error   (part_cfg_error[5]),
    .cfg_rdata   (part_cfg_rdata[191:160]),
    .sts_idle    (part_sts_idle[5]),
    .bist_mode   (part_bist_mode[5]),
    .bist_read   (part_bist_read[5]),
    .bist_write  (part_bist_write[5]),
    .bist_addr   (part_bist_addr[41:35]),
    .bist_data   (part_bist_data[5]),
    .bist_fail   (part_bist_fail[53:45]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[47:40]),
    .scan_out    (scan_chain[55:48])
  );

  // partition 6
  spmv_partition u_part6 (
    .clk         (clk),
    .rst_n       (part_rst_n[6]),
    .band_valid  (part_band_valid[6]),
    .band_data   (part_band_data[447:384]),
    .band_credit (part_band_credit[6]),
    .vec_valid   (part_vec_valid[6]),
    .vec_data    (part_vec_data[447:384]),
    .vec_credit  (part_vec_credit[6]),
    .res_valid   (part_res_valid[6]),
    .res_data    (part_res_data[447:384]),
    .cfg_valid   (part_cfg_valid[6]),
    .cfg_write   (part_cfg_write[6]),
    .cfg_addr    (part_cfg_addr[41:36]),
    .cfg_wdata   (part_cfg_wdata[223:192]),
    .cfg_done    (part_cfg_done[6]),
    .cfg_error   (part_cfg_error[6]),
    .cfg_rdata   (part_cfg_rdata[223:192]),
    .sts_idle    (part_sts_idle[6]),
    .bist_mode   (part_bist_mode[6]),
    .bist_read   (part_bist_read[6]),
    .bist_write  (part_bist_write[6]),
    .bist_addr   (part_bist_addr[48:42]),
    .bist_data   (part_bist_data[6]),
    .bist_fail   (part_bist_fail[62:54]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[55:48]),
    .scan_out    (scan_chain[63:56])
  );

  // partition 7
  spmv_partition u_part7 (
    .clk         (clk),
    .rst_n       (part_rst_n[7]),
    .band_valid  (part_band_valid[7]),
    .band_data   (part_band_data[511:448]),
    .band_credit (part_band_credit[7]),
    .vec_valid   (part_vec_valid[7]),
    .vec_data    (part_vec_data[511:448]),
    .vec_credit  (part_vec_credit[7]),
    .res_valid   (part_res_valid[7]),
    .res_data    (part_res_data[511:448]),
    .cfg_valid   (part_cfg_valid[7]),
    .cfg_write   (part_cfg_write[7]),
    .cfg_addr    (part_cfg_addr[47:42]),
    .cfg_wdata   (part_cfg_wdata[255:224]),
    .cfg_done    (part_cfg_done[7]),
    .cfg_error   (part_cfg_error[7]),
    .cfg_rdata   (part_cfg_rdata[255:224]),
    .sts_idle    (part_sts_idle[7]),
    .bist_mode   (part_bist_mode[7]),
    .bist_read   (part_bist_read[7]),
    .bist_write  (part_bist_write[7]),
    .bist_addr   (part_bist_addr[55:49]),
    .bist_data   (part_bist_data[7]),
    .bist_fail   (part_bist_fail[71:63]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[63:56]),
    .scan_out    (scan_chain[71:64])
  );

endmodule
