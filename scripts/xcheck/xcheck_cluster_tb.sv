// Cluster reset X check

`timescale 1ns/1ps

module xcheck_cluster_tb;

  localparam real CLK_NS = 1.111;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 1300;
  localparam int JOB_LIMIT = 4000;

  // job of five diagonals (-4, -1, 0, 1, 4) over 16 row groups
  localparam int GROUPS = 16;
  localparam int DIAGONALS = 5;
  localparam logic [12*DIAGONALS-1:0] OFFSETS = 60'h004_001_000_fff_ffc;
  localparam int VECTOR_WORDS = GROUPS + 2;
  localparam int RESULT_BEATS = 2 * GROUPS;
  localparam int ROUND_TRIP = 2;

  // register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLUSTER_STATUS = 12'h004;
  localparam logic [11:0] PART0_STATUS = 12'h100;
  localparam logic [11:0] PART3_NEXT_GROUPS = 12'h408;
  localparam logic [11:0] PART7_NEXT_COUNT = 12'h814;
  localparam logic [11:0] UNLISTED = 12'h0f0;
  localparam logic [11:0] PARTITION = 12'h100;
  localparam logic [11:0] NEXT_GROUPS = 12'h008;
  localparam logic [11:0] NEXT_PUSH = 12'h00c;
  localparam logic [11:0] NEXT_CLEAR = 12'h010;
  localparam logic [11:0] START = 12'h018;

  logic         clk;
  logic         rst_n;
  logic [7:0]   band_valid;
  logic [511:0] band_data;
  logic [7:0]   band_credit;
  logic [7:0]   vec_valid;
  logic [511:0] vec_data;
  logic [7:0]   vec_credit;
  logic [7:0]   res_valid;
  logic [511:0] res_data;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  spmv_cluster dut (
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
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, pclk out of phase with clk
  initial clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Count cycles
  int cycle;
  int pcycle;

  initial cycle = 0;
  initial pcycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // Checked domains
  // A domain's outputs are checked from the end of its first reset on.
  bit clk_checking;
  bit pclk_checking;
  int clk_checked;
  int pclk_checked;
  int unknowns;
  string phase;

  // Checked outputs
  localparam int OUTPUTS = 8;
  localparam int BAND_CREDIT = 0;
  localparam int VEC_CREDIT = 1;
  localparam int RES_VALID = 2;
  localparam int SCAN_OUT = 3;
  localparam int RES_DATA = 4;
  localparam int PREADY = 5;
  localparam int PSLVERR = 6;
  localparam int PRDATA = 7;

  string names [OUTPUTS];
  int seen [OUTPUTS];

  initial begin
    names[BAND_CREDIT] = "band_credit";
    names[VEC_CREDIT] = "vec_credit";
    names[RES_VALID] = "res_valid";
    names[SCAN_OUT] = "scan_out";
    names[RES_DATA] = "res_data while res_valid";
    names[PREADY] = "pready";
    names[PSLVERR] = "pslverr while psel";
    names[PRDATA] = "prdata while pready";
  end

  // Report an output's first unknown value
  task automatic unknown(input int index, input string value, input int when);
    if (seen[index] == 0) begin
      $display("XCHECK unknown %s = %s at cycle %0d, %s", names[index], value, when, phase);
    end
    seen[index]++;
    unknowns++;
  endtask

  // Check the clk outputs before every rising edge of clk
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checked++;
      if ($isunknown(band_credit)) unknown(BAND_CREDIT, $sformatf("%b", band_credit), cycle);
      if ($isunknown(vec_credit)) unknown(VEC_CREDIT, $sformatf("%b", vec_credit), cycle);
      if ($isunknown(res_valid)) unknown(RES_VALID, $sformatf("%b", res_valid), cycle);
      if ($isunknown(scan_out)) unknown(SCAN_OUT, $sformatf("%b", scan_out), cycle);
      for (int slot = 0; slot < 8; slot++) begin
        if (res_valid[slot] === 1'b1 && $isunknown(res_data[64 * slot +: 64])) unknown(RES_DATA, $sformatf("%h", res_data), cycle);
      end
    end
  end

  // Check the pclk outputs before every rising edge of pclk
  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checked++;
      if ($isunknown(pready)) unknown(PREADY, $sformatf("%b", pready), pcycle);
      if (psel && $isunknown(pslverr)) unknown(PSLVERR, $sformatf("%b", pslverr), pcycle);
      if (psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata)) unknown(PRDATA, $sformatf("%h", prdata), pcycle);
    end
  end

  // Count the traffic
  int band_words;
  int vec_words;
  int beats;

  always @(posedge clk) begin
    if (clk_checking) begin
      band_words += $countones(band_valid);
      vec_words += $countones(vec_valid);
      beats += $countones(res_valid);
    end
  end

  // Band senders
  // Each answers every credit with a word exactly ROUND_TRIP cycles later, and
  // forgets its credits while rst_n is low.
  logic [ROUND_TRIP-1:0] credit_line [8];

  always @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (!rst_n) begin
        credit_line[stream] <= '0;
      end else begin
        credit_line[stream] <= {credit_line[stream][ROUND_TRIP-2:0], band_credit[stream] === 1'b1};
      end
    end
  end

  always @(negedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      band_valid[stream] <= rst_n && credit_line[stream][ROUND_TRIP-1];
    end
    for (int word = 0; word < 16; word++) begin
      band_data[32 * word +: 32] <= $urandom;
    end
  end

  // Vector senders
  // Each sends the words of its partition's started jobs, one for each credit.
  // A started job adds its words through due_add, set between clock edges.
  int vec_credits [8];
  int vec_due [8];
  int due_add [8];

  always @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (!rst_n) begin
        vec_credits[stream] <= 0;
        vec_due[stream] <= 0;
      end else begin
        vec_credits[stream] <= vec_credits[stream] + (vec_credit[stream] === 1'b1) - (vec_valid[stream] === 1'b1);
        vec_due[stream] <= vec_due[stream] + due_add[stream] - (vec_valid[stream] === 1'b1);
      end
      due_add[stream] <= 0;
    end
  end

  always @(negedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      vec_valid[stream] <= rst_n && vec_credits[stream] > 0 && vec_due[stream] > 0;
    end
    for (int word = 0; word < 16; word++) begin
      vec_data[32 * word +: 32] <= $urandom;
    end
  end

  // APB master
  // A transfer is abandoned when presetn falls, as the master is reset too.
  int responses;
  int refusals;
  int stalls;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    bit refused;
    apb_refused(write, address, data, refused);
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data, output bit refused);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && presetn && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      $display("XCHECK pready stayed low for %0d pclk cycles at address %h", waited, address);
      stalls++;
    end
    refused = !(presetn && pready === 1'b1 && pslverr === 1'b0);
    if (presetn && pready === 1'b1) begin
      responses++;
      if (pslverr === 1'b1) refusals++;
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Configure and start a job in the first partitions, then release its vector words
  task automatic start_jobs(input int parts);
    int started;
    started = 0;
    for (int part = 0; part < parts; part++) begin
      logic [11:0] base;
      bit refused;
      base = PARTITION * (part + 1);
      apb(1'b1, base + NEXT_CLEAR, 32'd0);
      apb(1'b1, base + NEXT_GROUPS, GROUPS);
      for (int d = 0; d < DIAGONALS; d++) begin
        apb(1'b1, base + NEXT_PUSH, {20'd0, OFFSETS[12 * d +: 12]});
      end
      apb_refused(1'b1, base + START, 32'd1, refused);
      if (!refused) begin
        @(negedge clk);
        due_add[part] = VECTOR_WORDS;
        started++;
      end
    end
    $display("XCHECK jobs started in %0d of %0d partitions by cycle %0d", started, parts, cycle);
  endtask

  // Wait for the results of the jobs
  // Jobs that give too few results leave the check short, so they fail it.
  int first_beat;
  int short_jobs;

  task automatic finish_jobs(input int first, input int parts);
    int waited;
    waited = 0;
    while (beats < first + parts * RESULT_BEATS && waited < JOB_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("XCHECK jobs gave %0d of %0d result beats by cycle %0d", beats - first, parts * RESULT_BEATS, cycle);
    if (beats - first < parts * RESULT_BEATS) short_jobs++;
  endtask

  // Register traffic
  task automatic register_traffic();
    apb(1'b0, ID, 32'd0);
    apb(1'b0, CLUSTER_STATUS, 32'd0);
    apb(1'b0, PART0_STATUS, 32'd0);
    apb(1'b1, PART3_NEXT_GROUPS, 32'd40);
    apb(1'b0, PART3_NEXT_GROUPS, 32'd0);
    apb(1'b0, PART7_NEXT_COUNT, 32'd0);
    apb(1'b1, CLUSTER_STATUS, 32'd1);
    apb(1'b0, UNLISTED, 32'd0);
  endtask

  // Apply rst_n alone
  task automatic clk_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at cycle %0d (%0d cycles)", cycle, length);
  endtask

  // Apply presetn alone
  task automatic pclk_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    $display("XCHECK presetn released at pclk cycle %0d (%0d cycles)", pcycle, length);
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    band_valid = '0;
    band_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_checking = 1'b0;
    pclk_checking = 1'b0;
    clk_checked = 0;
    pclk_checked = 0;
    unknowns = 0;
    responses = 0;
    refusals = 0;
    stalls = 0;
    band_words = 0;
    vec_words = 0;
    beats = 0;
    short_jobs = 0;

    // Run from the unknown start
    $display("XCHECK cluster: every register starts unknown");
    phase = "from the unknown start";
    repeat (8) @(negedge clk);
    $display("XCHECK before reset: band_credit %h vec_credit %h res_valid %h pready %b", band_credit, vec_credit, res_valid, pready);

    // Reset pclk alone while clk runs
    phase = "after presetn alone";
    pclk_reset(RESET_CYCLES);
    pclk_checking = 1'b1;

    // Reset clk alone while pclk runs
    phase = "after rst_n alone";
    clk_reset(RESET_CYCLES);
    clk_checking = 1'b1;

    // Access in the first cycle after the resets, then a job in every partition
    phase = "with traffic";
    register_traffic();
    first_beat = beats;
    start_jobs(8);
    finish_jobs(first_beat, 8);

    // Reset clk alone in mid-job, with an access in flight
    start_jobs(1);
    phase = "after rst_n alone in mid-job";
    fork
      apb(1'b0, PART0_STATUS, 32'd0);
      begin
        repeat (2) @(posedge pclk);
        clk_reset(1);
      end
    join
    register_traffic();

    // Reset pclk alone in mid-job, with an access in flight
    phase = "after presetn alone in mid-job";
    fork
      start_jobs(2);
      begin
        repeat (60) @(posedge pclk);
        #2;
        pclk_reset(1);
      end
    join
    register_traffic();

    // Let the credits return, then run jobs again
    phase = "after the credits returned";
    repeat (SETTLE_CYCLES) @(negedge clk);
    register_traffic();
    first_beat = beats;
    start_jobs(2);
    finish_jobs(first_beat, 2);
    repeat (20) @(negedge clk);

    $display("XCHECK traffic: %0d band words, %0d vector words, %0d result beats, %0d APB responses, %0d refused",
             band_words, vec_words, beats, responses, refusals);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen[index] > 0) begin
        $display("XCHECK %s unknown in %0d checks", names[index], seen[index]);
      end
    end
    $display("XCHECK cluster: %0d clk and %0d pclk cycles checked, %0d unknown values", clk_checked, pclk_checked, unknowns);
    if (unknowns == 0 && stalls == 0 && short_jobs == 0 && clk_checked > 0 && pclk_checked > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
