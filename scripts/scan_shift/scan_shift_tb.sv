// Partition scan shift

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MARKER = 5;
  localparam int PATTERN = 64;

  logic        clk;
  logic        rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        band_credit;
  logic        vec_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        sts_idle;
  logic [8:0]  bist_fail;

  spmv_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_valid  (1'b0),
    .band_data   (64'd0),
    .band_credit (band_credit),
    .vec_valid   (1'b0),
    .vec_data    (64'd0),
    .vec_credit  (vec_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_done    (cfg_done),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .sts_idle    (sts_idle),
    .bist_mode   (1'b0),
    .bist_read   (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (7'd0),
    .bist_data   (1'b0),
    .bist_fail   (bist_fail),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Traced chains
  // Entry 2k is the length of chain k, entry 2k+1 is 1 when the chain
  // inverts from scan_in to scan_out.
  logic [31:0] traced [2 * CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  int longest;

  // Shifted pattern
  // A marker of 11101 and then 0011 repeated, so that a chain one or more
  // flops off its traced length misses the marker.
  logic [PATTERN-1:0] pattern;

  function automatic logic pattern_bit(input int index);
    if (index < MARKER) begin
      return (index != 3);
    end
    return ((index - MARKER) % 4) >= 2;
  endfunction

  // Results per chain
  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string chains_file;
    int edges;
    logic two_state;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN ERROR: no +chains= file");
      $finish;
    end
    // A two-state simulator starts every flop at a known value, so the
    // check that scan_out stays unknown until the chain is full is skipped.
    two_state = $test$plusargs("two_state");
    $readmemh(chains_file, traced);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = traced[2 * k];
      invert[k] = traced[2 * k + 1][0];
      if ($isunknown(traced[2 * k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN ERROR: chain %0d has no usable length in %s", k, chains_file);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
      early[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end
    for (int index = 0; index < PATTERN; index++) begin
      pattern[index] = pattern_bit(index);
    end
    $display("SCAN shifting %0d bits through %0d chains, longest %0d flops", PATTERN, CHAINS, longest);

    // Shift with scan_en and test_mode held at 1
    // After n rising edges, scan_out[k] shows the bit that entered n - length
    // edges earlier, and the flops' unknown start before that.
    rst_n = 1'b1;
    scan_in = {CHAINS{pattern[0]}};
    edges = 0;
    while (edges < longest + PATTERN) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = edges - length[k];
        if (index < 0) begin
          if (!two_state && !$isunknown(scan_out[k])) early[k]++;
        end else if (index < PATTERN) begin
          if (scan_out[k] !== (pattern[index] ^ invert[k])) begin
            if (wrong[k] == 0) first_wrong[k] = edges;
            wrong[k]++;
          end
        end
      end
      scan_in = {CHAINS{edges < PATTERN ? pattern[edges] : 1'b0}};
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (wrong[k] == 0 && early[k] == 0 && invert[k]) begin
          $display("SCAN chain %0d: %0d flops, %0d bits back inverted after exactly %0d shifts", k, length[k], PATTERN, length[k]);
        end else if (wrong[k] == 0 && early[k] == 0) begin
          $display("SCAN chain %0d: %0d flops, %0d bits back after exactly %0d shifts", k, length[k], PATTERN, length[k]);
        end else begin
          failed++;
          $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong (first after %0d shifts), %0d known before the chain was full",
                   k, length[k], wrong[k], PATTERN, first_wrong[k], early[k]);
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL: %0d chains", failed);
      end
    end
    $finish;
  end

endmodule
