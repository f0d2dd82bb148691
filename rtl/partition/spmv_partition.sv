// SpMV partition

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

  // Chains are stitched in the flow
  assign scan_out = 8'd0;

  // Memory test collar
  logic             memory_test;
  logic             memory_read;
  logic             memory_write;
  logic [6:0]       memory_addr;
  logic [63:0]      memory_wdata;
  logic [63:0]      coef_data;
  logic [7:0][63:0] bank_data;

  spmv_bist_collar u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail),
    .memory_test  (memory_test),
    .memory_read  (memory_read),
    .memory_write (memory_write),
    .memory_addr  (memory_addr),
    .memory_wdata (memory_wdata),
    .read_data    ({bank_data, coef_data})
  );

  // Band input and staging
  logic       grant;
  logic       issue;
  logic       word_ready;
  logic       band_accept;
  logic       band_drained;
  logic       band_error;

  spmv_band_input u_band (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .band_valid  (band_valid),
    .band_data   (band_data),
    .band_credit (band_credit),
    .grant       (grant),
    .issue       (issue),
    .word_ready  (word_ready),
    .accept      (band_accept),
    .drained     (band_drained),
    .error       (band_error),
    .coef        (coef_data),
    .bist_mode   (memory_test),
    .bist_read   (memory_read),
    .bist_write  (memory_write),
    .bist_addr   (memory_addr),
    .bist_wdata  (memory_wdata)
  );

  // Source-vector window
  logic [7:0]      read_enable;
  logic [7:0][6:0] read_address;
  logic [10:0]     retire_base;
  logic [10:0]     retire_groups;
  logic            written;
  logic            vec_drained;
  logic            vec_error;

  spmv_vector_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_credit    (vec_credit),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_data),
    .retire_base   (retire_base),
    .retire_groups (retire_groups),
    .written       (written),
    .drained       (vec_drained),
    .error         (vec_error),
    .bist_mode     (memory_test),
    .bist_read     (memory_read),
    .bist_write    (memory_write),
    .bist_addr     (memory_addr),
    .bist_wdata    (memory_wdata)
  );

  // Sequencer
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_shift;
  logic [2:0] issue_bank;

  spmv_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .sts_idle      (sts_idle),
    .memory_test   (memory_test),
    .band_accept   (band_accept),
    .band_drained  (band_drained),
    .word_ready    (word_ready),
    .band_error    (band_error),
    .grant         (grant),
    .issue         (issue),
    .written       (written),
    .vec_drained   (vec_drained),
    .vec_error     (vec_error),
    .retire_base   (retire_base),
    .retire_groups (retire_groups),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .lane_valid    (issue_valid),
    .lane_first    (issue_first),
    .lane_last     (issue_last),
    .lane_shift    (issue_shift),
    .lane_bank     (issue_bank)
  );

  // Crossbar
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic [63:0] lane_coef;
  logic [63:0] lane_value;

  spmv_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .issue_shift (issue_shift),
    .issue_bank  (issue_bank),
    .bank_data   (bank_data),
    .coef_data   (coef_data),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_coef   (lane_coef),
    .lane_value  (lane_value)
  );

  // Lanes
  logic [3:0]       sum_valid;
  logic [3:0][31:0] sum;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    spmv_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid),
      .in_first  (lane_first),
      .in_last   (lane_last),
      .in_coef   (lane_coef[16 * k +: 16]),
      .in_value  (lane_value[16 * k +: 16]),
      .out_valid (sum_valid[k]),
      .out_sum   (sum[k])
    );
  end

  // Result output
  spmv_result_output u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .sum_valid (sum_valid[0]),
    .sum       (sum),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

endmodule
