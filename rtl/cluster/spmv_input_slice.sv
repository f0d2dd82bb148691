// Input stages of one partition
module spmv_input_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_valid,
  input  logic [63:0] band_data,
  output logic        band_credit,
  input  logic        vec_valid,
  input  logic [63:0] vec_data,
  output logic        vec_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  output logic        stage_rst_n,
  output logic        part_rst_n,
  output logic        part_band_valid,
  output logic [63:0] part_band_data,
  input  logic        part_band_credit,
  output logic        part_vec_valid,
  output logic [63:0] part_vec_data,
  input  logic        part_vec_credit,
  output logic        part_cfg_valid,
  output logic        part_cfg_write,
  output logic [5:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  output logic        part_bist_mode,
  output logic        part_bist_read,
  output logic        part_bist_write,
  output logic [6:0]  part_bist_addr,
  output logic        part_bist_data
);

  logic        west_band_valid;
  logic [63:0] west_band_data;
  logic        west_vec_valid;
  logic [63:0] west_vec_data;
  logic        near_band_credit;
  logic        near_vec_credit;

  logic        mid_cfg_valid;
  logic        mid_cfg_write;
  logic [5:0]  mid_cfg_addr;
  logic [31:0] mid_cfg_wdata;
  logic        mid_bist_mode;
  logic        mid_bist_read;
  logic        mid_bist_write;
  logic [6:0]  mid_bist_addr;
  logic        mid_bist_data;

  // port stage at the west edge
  spmv_stream_stage u_west (
    .clk             (clk),
    .rst_in_n        (rst_n),
    .rst_out_n       (stage_rst_n),
    .band_valid_in   (band_valid),
    .band_data_in    (band_data),
    .vec_valid_in    (vec_valid),
    .vec_data_in     (vec_data),
    .band_valid_out  (west_band_valid),
    .band_data_out   (west_band_data),
    .vec_valid_out   (west_vec_valid),
    .vec_data_out    (west_vec_data),
    .band_credit_in  (near_band_credit),
    .vec_credit_in   (near_vec_credit),
    .band_credit_out (band_credit),
    .vec_credit_out  (vec_credit)
  );

  // stage beside the partition
  spmv_stream_stage u_near (
    .clk             (clk),
    .rst_in_n        (stage_rst_n),
    .rst_out_n       (part_rst_n),
    .band_valid_in   (west_band_valid),
    .band_data_in    (west_band_data),
    .vec_valid_in    (west_vec_valid),
    .vec_data_in     (west_vec_data),
    .band_valid_out  (part_band_valid),
    .band_data_out   (part_band_data),
    .vec_valid_out   (part_vec_valid),
    .vec_data_out    (part_vec_data),
    .band_credit_in  (part_band_credit),
    .vec_credit_in   (part_vec_credit),
    .band_credit_out (near_band_credit),
    .vec_credit_out  (near_vec_credit)
  );

  // control stage in the north strip above the partition's column
  // The shared request stage broadcasts to every column, and one cycle did
  // not reach the far row 1 copy at global route, so each copy takes one more.
  spmv_control_stage u_control_mid (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid_in   (cfg_valid),
    .cfg_write_in   (cfg_write),
    .cfg_addr_in    (cfg_addr),
    .cfg_wdata_in   (cfg_wdata),
    .bist_mode_in   (bist_mode),
    .bist_read_in   (bist_read),
    .bist_write_in  (bist_write),
    .bist_addr_in   (bist_addr),
    .bist_data_in   (bist_data),
    .cfg_valid_out  (mid_cfg_valid),
    .cfg_write_out  (mid_cfg_write),
    .cfg_addr_out   (mid_cfg_addr),
    .cfg_wdata_out  (mid_cfg_wdata),
    .bist_mode_out  (mid_bist_mode),
    .bist_read_out  (mid_bist_read),
    .bist_write_out (mid_bist_write),
    .bist_addr_out  (mid_bist_addr),
    .bist_data_out  (mid_bist_data)
  );

  // control stage beside the partition
  spmv_control_stage u_control_near (
    .clk            (clk),
    .rst_n          (stage_rst_n),
    .cfg_valid_in   (mid_cfg_valid),
    .cfg_write_in   (mid_cfg_write),
    .cfg_addr_in    (mid_cfg_addr),
    .cfg_wdata_in   (mid_cfg_wdata),
    .bist_mode_in   (mid_bist_mode),
    .bist_read_in   (mid_bist_read),
    .bist_write_in  (mid_bist_write),
    .bist_addr_in   (mid_bist_addr),
    .bist_data_in   (mid_bist_data),
    .cfg_valid_out  (part_cfg_valid),
    .cfg_write_out  (part_cfg_write),
    .cfg_addr_out   (part_cfg_addr),
    .cfg_wdata_out  (part_cfg_wdata),
    .bist_mode_out  (part_bist_mode),
    .bist_read_out  (part_bist_read),
    .bist_write_out (part_bist_write),
    .bist_addr_out  (part_bist_addr),
    .bist_data_out  (part_bist_data)
  );

endmodule
