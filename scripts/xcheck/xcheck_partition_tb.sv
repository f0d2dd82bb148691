// Partition reset X check

`timescale 1ns/1ps

module xcheck_partition_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 1300;
  localparam int JOB_LIMIT = 3000;

  // job of five diagonals (-4, -1, 0, 1, 4) over 16 row groups
  localparam int GROUPS = 16;
  localparam int DIAGONALS = 5;
  localparam logic [12*DIAGONALS-1:0] OFFSETS = 60'h004_001_000_fff_ffc;
  localparam int VECTOR_WORDS = GROUPS + 2;
  localparam int RESULT_BEATS = 2 * GROUPS;
  localparam int ROUND_TRIP = 6;

  // register indices
  localparam int STATUS = 0;
  localparam int NEXT_GROUPS = 2;
  localparam int NEXT_PUSH = 3;
  localparam int NEXT_CLEAR = 4;
  localparam int NEXT_COUNT = 5;
  localparam int START = 6;
  localparam int UNLISTED = 1;

  logic        clk;
  logic        rst_n;
  logic        band_valid;
  logic [63:0] band_data;
  logic        band_credit;
  logic        vec_valid;
  logic [63:0] vec_data;
  logic        vec_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        sts_idle;
  logic        bist_mode;
  logic        bist_read;
  logic        bist_write;
  logic [6:0]  bist_addr;
  logic        bist_data;
  logic [8:0]  bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  spmv_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_valid  (band_valid),
    .band_data   (band_data),
    .band_credit (band_credit),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .vec_credit  (vec_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .sts_idle    (sts_idle),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Count cycles and resets
  int cycle;
  int resets;
  bit checking;
  int checked;
  int unknowns;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Checked outputs
  localparam int OUTPUTS = 10;
  localparam int BAND_CREDIT = 0;
  localparam int VEC_CREDIT = 1;
  localparam int RES_VALID = 2;
  localparam int CFG_DONE = 3;
  localparam int CFG_ERROR = 4;
  localparam int STS_IDLE = 5;
  localparam int BIST_FAIL = 6;
  localparam int SCAN_OUT = 7;
  localparam int RES_DATA = 8;
  localparam int CFG_RDATA = 9;

  string names [OUTPUTS];
  int seen [OUTPUTS];

  initial begin
    names[BAND_CREDIT] = "band_credit";
    names[VEC_CREDIT] = "vec_credit";
    names[RES_VALID] = "res_valid";
    names[CFG_DONE] = "cfg_done";
    names[CFG_ERROR] = "cfg_error";
    names[STS_IDLE] = "sts_idle";
    names[BIST_FAIL] = "bist_fail";
    names[SCAN_OUT] = "scan_out";
    names[RES_DATA] = "res_data while res_valid";
    names[CFG_RDATA] = "cfg_rdata while cfg_done";
  end

  // Report an output's first unknown value
  task automatic unknown(input int index, input string value);
    if (seen[index] == 0) begin
      $display("XCHECK unknown %s = %s at cycle %0d, after reset %0d", names[index], value, cycle, resets);
    end
    seen[index]++;
    unknowns++;
  endtask

  // Check the outputs before every rising edge
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(band_credit)) unknown(BAND_CREDIT, $sformatf("%b", band_credit));
      if ($isunknown(vec_credit)) unknown(VEC_CREDIT, $sformatf("%b", vec_credit));
      if ($isunknown(res_valid)) unknown(RES_VALID, $sformatf("%b", res_valid));
      if ($isunknown(cfg_done)) unknown(CFG_DONE, $sformatf("%b", cfg_done));
      if ($isunknown(cfg_error)) unknown(CFG_ERROR, $sformatf("%b", cfg_error));
      if ($isunknown(sts_idle)) unknown(STS_IDLE, $sformatf("%b", sts_idle));
      if ($isunknown(bist_fail)) unknown(BIST_FAIL, $sformatf("%b", bist_fail));
      if ($isunknown(scan_out)) unknown(SCAN_OUT, $sformatf("%b", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown(RES_DATA, $sformatf("%h", res_data));
      if (cfg_done === 1'b1 && $isunknown(cfg_rdata)) unknown(CFG_RDATA, $sformatf("%h", cfg_rdata));
    end
  end

  // Count the traffic
  int band_words;
  int vec_words;
  int beats;
  int responses;
  int refusals;

  always @(posedge clk) begin
    if (checking && band_valid === 1'b1) band_words++;
    if (checking && vec_valid === 1'b1) vec_words++;
    if (checking && res_valid === 1'b1) beats++;
    if (checking && cfg_done === 1'b1) responses++;
    if (checking && cfg_done === 1'b1 && cfg_error === 1'b1) refusals++;
  end

  // Band sender
  // It answers every credit with a word exactly ROUND_TRIP cycles later, and
  // forgets its credits while the partition is in reset.
  logic [ROUND_TRIP-1:0] credit_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_line <= '0;
    end else begin
      credit_line <= {credit_line[ROUND_TRIP-2:0], band_credit === 1'b1};
    end
  end

  always @(negedge clk) begin
    band_valid <= rst_n && credit_line[ROUND_TRIP-1];
    band_data <= {$urandom, $urandom};
  end

  // Vector sender
  // It sends the words of the started jobs, one for each credit. A started
  // job adds its words through due_add, set between clock edges.
  int vec_credits;
  int vec_due;
  int due_add;

  always @(posedge clk) begin
    if (!rst_n) begin
      vec_credits <= 0;
    end else begin
      vec_credits <= vec_credits + (vec_credit === 1'b1) - (vec_valid === 1'b1);
    end
  end

  always @(negedge clk) begin
    vec_valid <= rst_n && vec_credits > 0 && vec_due > 0;
    vec_data <= {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      vec_due <= 0;
    end else begin
      vec_due <= vec_due + due_add - (vec_valid === 1'b1);
    end
    due_add <= 0;
  end

  // Apply the reset alone
  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    resets++;
    $display("XCHECK rst_n released at cycle %0d (reset %0d, %0d cycles)", cycle, resets, length);
  endtask

  // One register access
  task automatic access(input bit write, input int index, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = index[5:0];
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Configure and start a job, then release its vector words
  task automatic start_job();
    access(1'b1, NEXT_CLEAR, 32'd0);
    access(1'b1, NEXT_GROUPS, GROUPS);
    for (int d = 0; d < DIAGONALS; d++) begin
      access(1'b1, NEXT_PUSH, {20'd0, OFFSETS[12 * d +: 12]});
    end
    access(1'b1, START, 32'd1);
    due_add = VECTOR_WORDS;
    $display("XCHECK job started at cycle %0d", cycle);
  endtask

  // Wait for a job's results
  // A job that gives too few results leaves the check short, so it fails.
  int short_jobs;

  task automatic finish_job(input int first);
    int waited;
    waited = 0;
    while (beats < first + RESULT_BEATS && waited < JOB_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("XCHECK job gave %0d of %0d result beats by cycle %0d", beats - first, RESULT_BEATS, cycle);
    if (beats - first < RESULT_BEATS) short_jobs++;
  endtask

  // Memory test on a few addresses
  task automatic memory_test();
    @(negedge clk);
    bist_mode = 1'b1;
    for (int address = 0; address < 4; address++) begin
      @(negedge clk);
      bist_write = 1'b1;
      bist_addr = address[6:0];
      bist_data = address[0];
      @(negedge clk);
      bist_write = 1'b0;
    end
    for (int address = 0; address < 4; address++) begin
      @(negedge clk);
      bist_read = 1'b1;
      bist_addr = address[6:0];
      bist_data = address[0];
      @(negedge clk);
      bist_read = 1'b0;
    end
    repeat (10) @(negedge clk);
    bist_mode = 1'b0;
  endtask

  // Register traffic
  task automatic register_traffic();
    access(1'b0, STATUS, 32'd0);
    access(1'b0, NEXT_GROUPS, 32'd0);
    access(1'b0, NEXT_COUNT, 32'd0);
    access(1'b0, UNLISTED, 32'd0);
  endtask

  initial begin
    rst_n = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_mode = 1'b0;
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    resets = 0;
    checking = 1'b0;
    checked = 0;
    unknowns = 0;
    short_jobs = 0;

    // Run from the unknown start, then reset
    $display("XCHECK partition: every register starts unknown");
    repeat (4) @(negedge clk);
    $display("XCHECK before reset: band_credit %b vec_credit %b res_valid %b cfg_done %b sts_idle %b bist_fail %b",
             band_credit, vec_credit, res_valid, cfg_done, sts_idle, bist_fail);
    apply_reset(RESET_CYCLES);
    checking = 1'b1;

    // Run a whole job after the first reset
    register_traffic();
    start_job();
    finish_job(0);
    memory_test();
    register_traffic();

    // Reset in mid-job, with a request in flight
    start_job();
    repeat (40) @(negedge clk);
    fork
      access(1'b1, NEXT_GROUPS, 32'd7);
      apply_reset(1);
    join
    access(1'b0, STATUS, 32'd0);
    register_traffic();

    // Run a job after that reset, and reset again
    start_job();
    finish_job(beats);
    apply_reset(RESET_CYCLES);
    access(1'b0, STATUS, 32'd0);
    repeat (SETTLE_CYCLES) @(negedge clk);
    register_traffic();
    repeat (20) @(negedge clk);

    $display("XCHECK traffic: %0d band words, %0d vector words, %0d result beats, %0d register responses, %0d refused",
             band_words, vec_words, beats, responses, refusals);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen[index] > 0) begin
        $display("XCHECK %s unknown in %0d of %0d cycles", names[index], seen[index], checked);
      end
    end
    $display("XCHECK partition: %0d cycles checked, %0d resets, %0d unknown values", checked, resets, unknowns);
    if (unknowns == 0 && short_jobs == 0 && checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
