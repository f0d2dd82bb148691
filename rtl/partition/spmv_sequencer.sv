// Sequencer

module spmv_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [5:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_done,
  output logic            cfg_error,
  output logic [31:0]     cfg_rdata,
  output logic            sts_idle,
  input  logic            memory_test,
  input  logic            band_accept,
  input  logic            band_drained,
  input  logic            word_ready,
  input  logic            band_error,
  output logic            grant,
  output logic            issue,
  input  logic            written,
  input  logic            vec_drained,
  input  logic            vec_error,
  output logic [10:0]     retire_base,
  output logic [10:0]     retire_groups,
  output logic [7:0]      read_enable,
  output logic [7:0][6:0] read_address,
  output logic            lane_valid,
  output logic            lane_first,
  output logic            lane_last,
  output logic [1:0]      lane_shift,
  output logic [2:0]      lane_bank
);

  // Job sets and the register port
  logic                   issue_last;
  logic                   credit_take;
  logic                   offer_valid;
  logic                   offer_select;
  logic                   active_select;
  logic [7:0]             band_lookahead;
  logic [7:0]             band_limit;
  logic                   band_limit_written;
  logic [1:0][16:0]       set_final_group;
  logic [1:0][15:0]       set_groups;
  logic [1:0][5:0]        set_count;
  logic [1:0][31:0][11:0] set_offsets;
  logic [1:0][16:0]       set_words;
  logic [1:0][16:0]       set_first_need;

  spmv_job_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_error          (cfg_error),
    .cfg_rdata          (cfg_rdata),
    .sts_idle           (sts_idle),
    .memory_test        (memory_test),
    .band_error         (band_error),
    .vec_error          (vec_error),
    .band_drained       (band_drained),
    .vec_drained        (vec_drained),
    .issue_last         (issue_last),
    .credit_take        (credit_take),
    .offer_valid        (offer_valid),
    .offer_select       (offer_select),
    .active_select      (active_select),
    .band_lookahead     (band_lookahead),
    .band_limit         (band_limit),
    .band_limit_written (band_limit_written),
    .set_groups         (set_groups),
    .set_count          (set_count),
    .set_final_group    (set_final_group),
    .set_offsets        (set_offsets),
    .set_words          (set_words),
    .set_first_need     (set_first_need)
  );

  // Credit stage, band_lookahead cycles ahead of issue
  logic       freeze;
  logic [1:0] event_code;
  logic [1:0] replay_code;

  spmv_credit_stage u_credit (
    .clk                (clk),
    .rst_n              (rst_n),
    .offer_valid        (offer_valid),
    .offer_select       (offer_select),
    .take               (credit_take),
    .set_groups         (set_groups),
    .set_final_group    (set_final_group),
    .set_count          (set_count),
    .set_offsets        (set_offsets),
    .set_words          (set_words),
    .set_first_need     (set_first_need),
    .freeze             (freeze),
    .memory_test        (memory_test),
    .band_accept        (band_accept),
    .band_limit         (band_limit),
    .band_limit_written (band_limit_written),
    .written            (written),
    .grant              (grant),
    .event_code         (event_code)
  );

  spmv_replay_delay u_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (!freeze),
    .lookahead   (band_lookahead),
    .event_code  (event_code),
    .replay_code (replay_code)
  );

  // Issue stage
  spmv_issue_stage u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .replay_code     (replay_code),
    .active_select   (active_select),
    .set_groups      (set_groups),
    .set_final_group (set_final_group),
    .set_count       (set_count),
    .set_offsets     (set_offsets),
    .set_words       (set_words),
    .word_ready      (word_ready),
    .freeze          (freeze),
    .issue           (issue),
    .issue_last      (issue_last),
    .retire_base     (retire_base),
    .retire_groups   (retire_groups),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_shift      (lane_shift),
    .lane_bank       (lane_bank)
  );

endmodule
