// Iloilo-SPMV cluster testbench

module cluster_tb;

  localparam int PARTS = 8;
  localparam int MAX_BAND = 32768;
  localparam int MAX_VEC = 4096;
  localparam int MAX_RES = 4096;
  localparam int MAX_GROUPS = MAX_RES / 2;
  localparam int MAX_JOBS = 4;
  localparam int MAX_JOB_WORDS = 256;
  localparam int MAX_DIAGS = 32;
  localparam int CREDIT_RING = 256;
  localparam int VEC_SLOTS = 1024;
  localparam int LATENCY_BOUND = 20;
  localparam int ISSUE_TO_BEAT = 11;
  localparam int GROUP_SPACING = 5;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 10;

  // cluster registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLUSTER_STATUS = 12'h004;
  localparam logic [11:0] BIST_START = 12'h008;
  localparam logic [11:0] BIST_FAIL0 = 12'h010;
  localparam logic [11:0] BIST_FAIL1 = 12'h014;
  localparam logic [11:0] BIST_FAIL2 = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h53504D56;
  localparam logic [11:0] UNLISTED [6] = '{12'h00C, 12'h01C, 12'h020, 12'h0FC, 12'h900, 12'hFFC};

  // partition registers
  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] NEXT_GROUPS = 8'h08;
  localparam logic [7:0] NEXT_PUSH = 8'h0C;
  localparam logic [7:0] NEXT_CLEAR = 8'h10;
  localparam logic [7:0] NEXT_COUNT = 8'h14;
  localparam logic [7:0] START = 8'h18;
  localparam logic [7:0] BAND_LOOKAHEAD = 8'h1C;
  localparam logic [7:0] BAND_LIMIT = 8'h20;
  localparam logic [7:0] ACTIVE_GROUPS = 8'h24;
  localparam logic [7:0] ACTIVE_COUNT = 8'h28;
  localparam logic [7:0] NEXT_OFFSET = 8'h80;

  localparam logic [31:0] ST_ACTIVE = 32'h1;
  localparam logic [31:0] ST_QUEUED = 32'h2;
  localparam logic [31:0] ST_IDLE = 32'h4;
  localparam logic [31:0] ST_BAND_ERROR = 32'h8;
  localparam logic [31:0] ST_VEC_ERROR = 32'h10;

  // sender behaviour
  localparam int BAND_EXACT = 0;
  localparam int BAND_SLOW = 1;
  localparam int BAND_BURST = 2;
  localparam int VEC_FULL = 0;
  localparam int VEC_THROTTLED = 1;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // west streams
  logic [7:0] band_valid;
  logic [511:0] band_data;
  logic [7:0] band_credit;
  logic [7:0] vec_valid;
  logic [511:0] vec_data;
  logic [7:0] vec_credit;

  // east stream
  logic [7:0] res_valid;
  logic [511:0] res_data;

  // APB
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // test controls
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // stream drivers, overridden by junk while rst_n is low
  logic [7:0] band_valid_drive = '0;
  logic [511:0] band_data_drive = '0;
  logic [7:0] vec_valid_drive = '0;
  logic [511:0] vec_data_drive = '0;
  logic junk = 1'b0;
  logic [511:0] junk_data = '0;

  assign band_valid = junk ? 8'hFF : band_valid_drive;
  assign band_data = junk ? junk_data : band_data_drive;
  assign vec_valid = junk ? 8'hFF : vec_valid_drive;
  assign vec_data = junk ? ~junk_data : vec_data_drive;

  spmv_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .band_valid(band_valid),
    .band_data(band_data),
    .band_credit(band_credit),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_credit(vec_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [63:0] band_words [PARTS * MAX_BAND];
  logic [63:0] vec_words [PARTS * MAX_VEC];
  logic [63:0] res_words [PARTS * MAX_RES];
  logic [31:0] job_words [PARTS * MAX_JOB_WORDS];
  logic [31:0] size_words [4];
  int band_group [PARTS * MAX_BAND];
  int band_need [PARTS * MAX_BAND];
  bit band_final [PARTS * MAX_BAND];
  int job_count [PARTS];
  int job_groups [PARTS][MAX_JOBS];
  int job_diags [PARTS][MAX_JOBS];
  int job_offset [PARTS][MAX_JOBS][MAX_DIAGS];
  int job_width [PARTS][MAX_JOBS];
  int case_band [PARTS];
  int case_vec [PARTS];
  int case_res [PARTS];

  // session set by the test
  int session = 0;
  int jobs_used [PARTS];
  int band_words_used [PARTS];
  int res_expected [PARTS];
  int vec_allowed [PARTS];
  bit vec_hold [PARTS];
  int vec_pause_word [PARTS];
  int vec_pause_left [PARTS];
  int band_mode [PARTS];
  int vec_mode [PARTS];
  int band_limit_cfg [PARTS];
  int band_lookahead_cfg [PARTS];
  bit latency_checked [PARTS];
  int stray_request [PARTS];
  int band_stray_request [PARTS];

  // stream state
  int cyc = 0;
  int stream_session = 0;
  bit rst_seen = 1'b1;
  int quiet_edges = 0;
  real rst_rise_ns = 0.0;
  int band_sent [PARTS];
  int band_owed [PARTS];
  int band_head [PARTS];
  int band_due [PARTS][CREDIT_RING];
  int band_credit_cycle [PARTS][CREDIT_RING];
  int band_last_due [PARTS];
  bit band_bursting [PARTS];
  int vec_credits [PARTS];
  int vec_sent [PARTS];
  int vec_cycle [PARTS * MAX_VEC];
  int stray_sent [PARTS];
  int band_stray_sent [PARTS];
  int res_count [PARTS];
  int group_last_cycle [PARTS][MAX_GROUPS];
  int group_last_answer [PARTS][MAX_GROUPS];
  int group_last_credit [PARTS][MAX_GROUPS];
  int group_start_cycle [PARTS];
  int beat_cycle [PARTS];
  int first_result_cycle [PARTS];
  int last_result_cycle [PARTS];
  real first_result_ns [PARTS];
  real last_result_ns [PARTS];
  int first_vec_cycle [PARTS];
  int latency_max [PARTS];
  int latency_min [PARTS];
  logic [31:0] random_state = 32'h1D2C3B4A;

  // run state
  int errors = 0;
  int repeats = 0;
  bit stream_reported [PARTS][12];
  int max_cycles = 20000;
  string test;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;

  // APB state
  bit apb_busy = 1'b0;
  bit apb_access_phase = 1'b0;
  logic [31:0] apb_rdata;
  bit apb_error;
  bit apb_aborted;

  // clk from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // pclk at 10 ns, started at an odd offset so that its phase drifts against clk
  initial begin
    #(3717 * 1ps);
    forever begin
      pclk = 1'b1;
      #(5 * 1ns) pclk = 1'b0;
      #(5 * 1ns);
    end
  end

  // Reporting

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cyc, $realtime / 1ns);
    if (errors - repeats >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Report a stream fault once for each partition and kind, and count the repeats.
  task automatic fail_stream(input int p, input int kind, input string message);
    if (stream_reported[p][kind]) begin
      errors++;
      repeats++;
    end else begin
      stream_reported[p][kind] = 1'b1;
      fail(message);
    end
  endtask

  task automatic finish_run();
    if (repeats > 0) $display("BENCH FAIL: %0d more stream faults of the kinds above", repeats);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cyc > max_cycles) begin
      $display("BENCH FAIL: watchdog, %s still running after %0d cycles", test, cyc);
      $finish;
    end
  end

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state & 32'h7FFFFFFF);
  endfunction

  function automatic int floor_div4(input int value);
    return value >>> 2;
  endfunction

  function automatic int ceil_div4(input int value);
    return -((-value) >>> 2);
  endfunction

  // Case loading

  // Fill a partition's area with a marker, so that a missing, short or long file shows.
  localparam logic [63:0] MARK = 64'hDEAD_BEEF_0BAD_F00D;

  task automatic check_length(input string file, input bit ends_early, input bit runs_over);
    if (ends_early) fail($sformatf("%s is missing or too short", file));
    if (runs_over) fail($sformatf("%s is too long", file));
    if (ends_early || runs_over) finish_run();
  endtask

  // Load one partition's case folder (sizes, jobs, band, vector and result files).
  task automatic load_partition(input int p, input string folder);
    int index;
    int word;
    int group_base;
    int groups;
    int diags;
    int band_total;
    int vec_total;
    int res_total;
    int job_total;
    int first_vec;
    int first_need;
    foreach (size_words[i]) size_words[i] = MARK[31:0];
    $readmemh({folder, "/sizes.hex"}, size_words);
    if (size_words[3] == MARK[31:0]) begin
      fail($sformatf("%s/sizes.hex is missing or short", folder));
      finish_run();
    end
    job_count[p] = int'(size_words[0]);
    case_band[p] = int'(size_words[1]);
    case_vec[p] = int'(size_words[2]);
    case_res[p] = int'(size_words[3]);
    if (job_count[p] < 1 || job_count[p] > MAX_JOBS || case_band[p] < 1 || case_band[p] >= MAX_BAND ||
        case_vec[p] < 1 || case_vec[p] >= MAX_VEC || case_res[p] < 1 || case_res[p] >= MAX_RES) begin
      fail($sformatf("%s/sizes.hex out of the bench's range", folder));
      finish_run();
    end
    for (int i = 0; i < MAX_JOB_WORDS; i++) job_words[p * MAX_JOB_WORDS + i] = MARK[31:0];
    for (int i = 0; i < MAX_BAND; i++) band_words[p * MAX_BAND + i] = MARK;
    for (int i = 0; i < MAX_VEC; i++) vec_words[p * MAX_VEC + i] = MARK;
    for (int i = 0; i < MAX_RES; i++) res_words[p * MAX_RES + i] = MARK;
    $readmemh({folder, "/jobs.hex"}, job_words, p * MAX_JOB_WORDS);
    $readmemh({folder, "/band.hex"}, band_words, p * MAX_BAND);
    $readmemh({folder, "/vec.hex"}, vec_words, p * MAX_VEC);
    $readmemh({folder, "/result.hex"}, res_words, p * MAX_RES);
    check_length({folder, "/band.hex"}, band_words[p * MAX_BAND + case_band[p] - 1] == MARK,
                 band_words[p * MAX_BAND + case_band[p]] != MARK);
    check_length({folder, "/vec.hex"}, vec_words[p * MAX_VEC + case_vec[p] - 1] == MARK,
                 vec_words[p * MAX_VEC + case_vec[p]] != MARK);
    check_length({folder, "/result.hex"}, res_words[p * MAX_RES + case_res[p] - 1] == MARK,
                 res_words[p * MAX_RES + case_res[p]] != MARK);

    // parse the job table and lay out the band order
    index = p * MAX_JOB_WORDS;
    word = p * MAX_BAND;
    group_base = 0;
    band_total = 0;
    vec_total = 0;
    first_vec = 0;
    res_total = 0;
    job_total = 0;
    for (int k = 0; k < job_count[p]; k++) begin
      groups = int'(job_words[index]);
      diags = int'(job_words[index + 1]);
      index += 2;
      if (groups < 1 || diags < 5 || diags > MAX_DIAGS || group_base + groups > MAX_GROUPS) begin
        fail($sformatf("%s/jobs.hex: job %0d has G %0d D %0d", folder, k, groups, diags));
        finish_run();
      end
      job_groups[p][k] = groups;
      job_diags[p][k] = diags;
      for (int d = 0; d < diags; d++) job_offset[p][k][d] = int'(job_words[index + d]);
      index += diags;
      job_total += 2 + diags;
      job_width[p][k] = groups + ceil_div4(job_offset[p][k][diags - 1]) - floor_div4(job_offset[p][k][0]);

      // last vector word of each position, and of the first four groups for the job's first word
      first_vec = vec_total - floor_div4(job_offset[p][k][0]);
      first_need = first_vec + (groups < 4 ? groups - 1 : 3) + ceil_div4(job_offset[p][k][diags - 1]);
      for (int rotation = 0; word < p * MAX_BAND + band_total + groups * diags; rotation++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int u;
          int j;
          u = rotation - slot;
          j = 4 * (u / diags) + slot;
          if (u >= 0 && j < groups) begin
            band_group[word] = group_base + j;
            band_final[word] = (u % diags) == diags - 1;
            band_need[word] = first_vec + j + ceil_div4(job_offset[p][k][u % diags]);
            if (word == p * MAX_BAND + band_total) band_need[word] = first_need;
            word++;
          end
        end
      end
      group_base += groups;
      band_total += groups * diags;
      vec_total += job_width[p][k];
      res_total += 2 * groups;
    end
    check_length({folder, "/jobs.hex"}, job_words[p * MAX_JOB_WORDS + job_total - 1] == MARK[31:0],
                 job_words[p * MAX_JOB_WORDS + job_total] != MARK[31:0]);
    if (band_total != case_band[p] || vec_total != case_vec[p] || res_total != case_res[p]) begin
      fail($sformatf("%s: sizes.hex (%0d, %0d, %0d) disagrees with jobs.hex (%0d, %0d, %0d)", folder,
                     case_band[p], case_vec[p], case_res[p], band_total, vec_total, res_total));
      finish_run();
    end
    $display("partition %0d: %s, %0d jobs, %0d band words, %0d vector words, %0d result beats", p, folder,
             job_count[p], case_band[p], case_vec[p], case_res[p]);
  endtask

  task automatic load_case(input string name);
    for (int p = 0; p < PARTS; p++) load_partition(p, $sformatf("tests/cases/%s/p%0d", name, p));
  endtask

  // Sessions

  // Set up a new pass over the loaded case, using its first jobs_to_run jobs on every partition.
  task automatic new_session(input int jobs_to_run);
    @(posedge clk);
    for (int p = 0; p < PARTS; p++) begin
      jobs_used[p] = jobs_to_run < job_count[p] ? jobs_to_run : job_count[p];
      band_words_used[p] = 0;
      res_expected[p] = 0;
      for (int k = 0; k < jobs_used[p]; k++) begin
        band_words_used[p] += job_groups[p][k] * job_diags[p][k];
        res_expected[p] += 2 * job_groups[p][k];
      end
      vec_allowed[p] = 0;
      vec_hold[p] = 1'b0;
      vec_pause_word[p] = -1;
      vec_pause_left[p] = 0;
      band_mode[p] = BAND_EXACT;
      vec_mode[p] = VEC_FULL;
      band_limit_cfg[p] = 8;
      band_lookahead_cfg[p] = 8;
      latency_checked[p] = 1'b1;
    end
    session++;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Streams

  function automatic void clear_progress();
    for (int p = 0; p < PARTS; p++) begin
      band_sent[p] = 0;
      vec_sent[p] = 0;
      res_count[p] = 0;
      group_start_cycle[p] = -1000;
      beat_cycle[p] = -1000;
      first_result_cycle[p] = -1;
      last_result_cycle[p] = -1;
      first_result_ns[p] = 0.0;
      last_result_ns[p] = 0.0;
      first_vec_cycle[p] = -1;
      latency_max[p] = 0;
      latency_min[p] = 1 << 30;
      for (int g = 0; g < MAX_GROUPS; g++) group_last_cycle[p][g] = -1;
      for (int g = 0; g < MAX_GROUPS; g++) group_last_answer[p][g] = 0;
      for (int g = 0; g < MAX_GROUPS; g++) group_last_credit[p][g] = 0;
    end
  endfunction

  always @(posedge clk) begin
    int cycle;
    int group;
    int latency;
    int early;
    int need;
    int due;
    int delay;
    bit send;
    bit stray;
    logic [63:0] beat;
    logic [63:0] expected;
    cycle = cyc;
    cyc = cyc + 1;

    // start of a session
    if (stream_session != session) begin
      stream_session = session;
      clear_progress();
    end

    for (int p = 0; p < PARTS; p++) begin
      // no credit or result from the first low edge of rst_n to two cycles after it rises
      if (quiet_edges > 0 && (band_credit[p] || vec_credit[p] || res_valid[p]))
        fail_stream(p, 0, $sformatf("partition %0d: credit or result in or just after rst_n", p));

      // senders lose their credits in reset
      if (!rst_n) begin
        band_owed[p] = 0;
        band_bursting[p] = 1'b0;
        band_last_due[p] = 0;
        vec_credits[p] = 0;
      end

      // band credits
      if (rst_n && band_credit[p]) begin
        if (band_sent[p] + band_owed[p] >= band_words_used[p])
          fail_stream(p, 1, $sformatf("partition %0d: band credit after the last band word", p));
        else begin
          // two cycles after the needed vector word at the partition, so six at the ports
          need = band_need[p * MAX_BAND + band_sent[p] + band_owed[p]];
          if (need >= vec_sent[p])
            fail_stream(p, 10, $sformatf("partition %0d: credit for band word %0d before vector word %0d was sent", p,
                                         band_sent[p] + band_owed[p], need));
          else if (cycle - vec_cycle[p * MAX_VEC + need] < 6)
            fail_stream(p, 10, $sformatf("partition %0d: credit for band word %0d %0d cycles after vector word %0d", p,
                                         band_sent[p] + band_owed[p], cycle - vec_cycle[p * MAX_VEC + need], need));
          delay = 2;
          if (band_mode[p] == BAND_SLOW) delay = 3 + next_random() % 8;
          due = cycle + delay;
          if (due <= band_last_due[p]) due = band_last_due[p] + 1;
          band_last_due[p] = due;
          band_due[p][(band_head[p] + band_owed[p]) % CREDIT_RING] = due;
          band_credit_cycle[p][(band_head[p] + band_owed[p]) % CREDIT_RING] = cycle;
          band_owed[p]++;
          if (band_owed[p] > band_limit_cfg[p])
            fail_stream(p, 2, $sformatf("partition %0d: %0d band credits outstanding, BAND_LIMIT is %0d", p,
                           band_owed[p], band_limit_cfg[p]));
        end
      end

      // band words, in the cycle after this edge
      send = 1'b0;
      if (rst_n && band_owed[p] > 0) begin
        if (band_mode[p] == BAND_BURST) begin
          if (band_owed[p] >= 8 || cycle + 1 - band_due[p][band_head[p]] >= 12) band_bursting[p] = 1'b1;
          send = band_bursting[p];
        end else
          send = band_due[p][band_head[p]] <= cycle + 1;
      end
      if (!send && rst_n && band_stray_sent[p] < band_stray_request[p]) begin
        band_stray_sent[p]++;
        band_valid_drive[p] <= 1'b1;
        band_data_drive[64 * p +: 64] <= 64'h3F80_3F80_3F80_3F80;
      end else if (send) begin
        band_valid_drive[p] <= 1'b1;
        band_data_drive[64 * p +: 64] <= band_words[p * MAX_BAND + band_sent[p]];
        if (band_final[p * MAX_BAND + band_sent[p]]) begin
          group = band_group[p * MAX_BAND + band_sent[p]];
          group_last_cycle[p][group] = cycle + 1;
          group_last_answer[p][group] = cycle + 1 - band_credit_cycle[p][band_head[p]];
          group_last_credit[p][group] = band_credit_cycle[p][band_head[p]];
        end
        band_sent[p]++;
        band_head[p] = (band_head[p] + 1) % CREDIT_RING;
        band_owed[p]--;
        if (band_owed[p] == 0) band_bursting[p] = 1'b0;
      end else begin
        band_valid_drive[p] <= 1'b0;
        band_data_drive[64 * p +: 64] <= '0;
      end

      // vector credits
      if (rst_n && vec_credit[p]) begin
        vec_credits[p]++;
        if (vec_credits[p] > VEC_SLOTS) fail_stream(p, 3, $sformatf("partition %0d: more than %0d vector credits", p, VEC_SLOTS));
      end

      // vector words, in the cycle after this edge
      send = 1'b0;
      stray = 1'b0;
      if (rst_n && vec_credits[p] > 0) begin
        if (stray_sent[p] < stray_request[p]) begin
          stray_sent[p]++;
          stray = 1'b1;
          send = 1'b1;
        end else if (!vec_hold[p] && vec_sent[p] < vec_allowed[p]) begin
          if (vec_sent[p] == vec_pause_word[p] && vec_pause_left[p] > 0) vec_pause_left[p]--;
          else if (vec_mode[p] == VEC_THROTTLED) send = (cycle % 128) < 32 && (cycle % 2) == 0;
          else send = 1'b1;
        end
      end
      if (send) begin
        vec_valid_drive[p] <= 1'b1;
        vec_credits[p]--;
        if (stray)
          vec_data_drive[64 * p +: 64] <= 64'h3F80_3F80_3F80_3F80;
        else begin
          vec_data_drive[64 * p +: 64] <= vec_words[p * MAX_VEC + vec_sent[p]];
          if (vec_sent[p] == 0) first_vec_cycle[p] = cycle + 1;
          vec_cycle[p * MAX_VEC + vec_sent[p]] = cycle + 1;
          vec_sent[p]++;
        end
      end else begin
        vec_valid_drive[p] <= 1'b0;
        vec_data_drive[64 * p +: 64] <= '0;
      end

      // second beat of a group on the very next cycle
      if (rst_n && rst_seen && res_count[p] % 2 == 1 && cycle == beat_cycle[p] + 1 && !res_valid[p])
        fail_stream(p, 8, $sformatf("partition %0d: second beat of group %0d missing", p, res_count[p] / 2));

      // result beats
      if (rst_n && res_valid[p]) begin
        beat = res_data[64 * p +: 64];
        group = res_count[p] / 2;
        if (res_count[p] >= res_expected[p])
          fail_stream(p, 4, $sformatf("partition %0d: result beat %0d beyond the %0d expected", p, res_count[p], res_expected[p]));
        else begin
          expected = res_words[p * MAX_RES + res_count[p]];
          if (beat !== expected)
            fail_stream(p, 5, $sformatf("partition %0d: group %0d beat %0d is %016h, expected %016h", p, group,
                           res_count[p] % 2, beat, expected));
          if (res_count[p] % 2 == 0) begin
            if (cycle - group_start_cycle[p] < GROUP_SPACING)
              fail_stream(p, 6, $sformatf("partition %0d: group %0d starts %0d cycles after the previous one", p, group,
                             cycle - group_start_cycle[p]));
            group_start_cycle[p] = cycle;
          end else begin
            if (group_last_cycle[p][group] < 0)
              fail_stream(p, 7, $sformatf("partition %0d: group %0d finished before its last band word", p, group));
            // A last word sent before the sender's nominal answer time (BAND_LOOKAHEAD - 6 at the
            // cluster port) waits in staging and adds the difference to its group's latency.
            early = band_lookahead_cfg[p] - 6 - group_last_answer[p][group];
            latency = cycle - group_last_cycle[p][group] - (early > 0 ? early : 0);
            if (latency > latency_max[p]) latency_max[p] = latency;
            if (latency < latency_min[p]) latency_min[p] = latency;
            if (latency_checked[p] && early >= 0 && latency > LATENCY_BOUND)
              fail_stream(p, 9, $sformatf("partition %0d: group %0d latency %0d cycles (last word %0d cycles early)", p,
                                          group, latency, early));

            // A word issues exactly BAND_LOOKAHEAD cycles after its credit, or whole rotations
            // later after a hold, and the last beat follows the issue by 11 cycles. The two
            // stages each way cancel between the credit and the beat, so no group may leave sooner.
            if (cycle - group_last_credit[p][group] < band_lookahead_cfg[p] + ISSUE_TO_BEAT)
              fail_stream(p, 11, $sformatf("partition %0d: group %0d left %0d cycles after the credit of its last word, BAND_LOOKAHEAD %0d + %0d at least",
                                           p, group, cycle - group_last_credit[p][group], band_lookahead_cfg[p], ISSUE_TO_BEAT));
          end
          if (first_result_cycle[p] < 0) begin
            first_result_cycle[p] = cycle;
            first_result_ns[p] = $realtime / 1ns;
          end
          last_result_cycle[p] = cycle;
          last_result_ns[p] = $realtime / 1ns;
        end
        beat_cycle[p] = cycle;
        res_count[p]++;
      end
    end

    rst_seen = rst_n;
    if (!rst_n) quiet_edges = 2;
    else if (quiet_edges > 0) quiet_edges--;
  end

  // new junk on every cycle of a reset
  always @(posedge clk) begin
    for (int i = 0; i < 16; i++) junk_data[32 * i +: 32] <= (32'(cyc) + 32'(i)) * 32'h9E37_79B1;
  end

  // Clock waits

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // APB master

  // The master drives on the falling edge of pclk and samples on the rising edge. With now set,
  // the setup phase starts at once, which must then be a falling edge of pclk.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit now = 1'b0);
    int waited;
    if (!now) @(negedge pclk);
    apb_busy = 1'b1;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    apb_rdata = '0;
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    if (!presetn) apb_aborted = 1'b1;
    else begin
      penable = 1'b1;
      apb_access_phase = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (pready) begin
          apb_rdata = prdata;
          apb_error = pslverr;
          break;
        end
        waited++;
        if (waited >= APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h hangs without pready", write ? "write" : "read", addr));
          finish_run();
        end
      end
    end
    apb_access_phase = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata);
    if (apb_error) fail($sformatf("APB write of 0x%08h to 0x%03h refused", wdata, addr));
  endtask

  task automatic apb_write_refused(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata);
    if (!apb_error) fail($sformatf("APB write of 0x%08h to 0x%03h not refused", wdata, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_access(1'b0, addr, 32'h0);
    if (apb_error) fail($sformatf("APB read of 0x%03h refused", addr));
    rdata = apb_rdata;
  endtask

  task automatic apb_read_refused(input logic [11:0] addr);
    apb_access(1'b0, addr, 32'h0);
    if (!apb_error) fail($sformatf("APB read of 0x%03h not refused", addr));
  endtask

  // Drop a transfer after the given number of rising pclk edges in its access phase, as a
  // master does on a reset of its own, without waiting for pready.
  task automatic apb_drop(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int edges);
    bit served;
    @(negedge pclk);
    apb_busy = 1'b1;
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    served = 1'b0;
    repeat (edges) begin
      @(posedge pclk);
      if (pready) served = 1'b1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
    if (served && write) $display("apb: write of 0x%03h ended before it was dropped", addr);
    if (served && !write) $display("apb: read of 0x%03h ended before it was dropped", addr);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    apb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("APB read of 0x%03h gives 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
  endtask

  function automatic logic [11:0] part_addr(input int p, input logic [7:0] offset);
    return 12'(256 * (p + 1)) + 12'(offset);
  endfunction

  function automatic logic [31:0] offset_word(input int offset);
    return {20'h0, 12'(offset)};
  endfunction

  // Jobs

  task automatic configure_job(input int p, input int k);
    apb_write(part_addr(p, NEXT_GROUPS), 32'(job_groups[p][k]));
    for (int d = 0; d < job_diags[p][k]; d++) apb_write(part_addr(p, NEXT_PUSH), offset_word(job_offset[p][k][d]));
    apb_expect(part_addr(p, NEXT_COUNT), 32'(job_diags[p][k]), 32'hFFFF_FFFF);
    apb_write(part_addr(p, START), 32'h1);
    if (!apb_error) vec_allowed[p] += job_width[p][k];
  endtask

  // Start the first two jobs of every partition with the refill held back, so that the second
  // job is sure to queue behind the first.
  task automatic start_queued(output int next_job [PARTS]);
    for (int p = 0; p < PARTS; p++) begin
      next_job[p] = 0;
      vec_hold[p] = 1'b1;
    end
    for (int p = 0; p < PARTS; p++) begin
      configure_job(p, 0);
      next_job[p] = 1;
      apb_expect(part_addr(p, STATUS), ST_ACTIVE, ST_ACTIVE | ST_QUEUED | ST_IDLE);
      if (jobs_used[p] > 1) begin
        configure_job(p, 1);
        next_job[p] = 2;
        apb_expect(part_addr(p, STATUS), ST_ACTIVE | ST_QUEUED, ST_ACTIVE | ST_QUEUED | ST_IDLE);
      end
    end
    @(posedge clk);
    for (int p = 0; p < PARTS; p++) vec_hold[p] <= 1'b0;
    $display("first jobs queued, refill released at cycle %0d", cyc);
  endtask

  // Give each partition its remaining jobs as its queue frees.
  task automatic finish_jobs(inout int next_job [PARTS]);
    logic [31:0] value;
    bit pending;
    int polls;
    polls = 0;
    do begin
      pending = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        if (next_job[p] < jobs_used[p]) begin
          apb_read(part_addr(p, STATUS), value);
          if ((value & ST_QUEUED) == 0) begin
            if (next_job[p] > 0) begin
              apb_expect(part_addr(p, NEXT_COUNT), 32'h0, 32'hFFFF_FFFF);
              apb_expect(part_addr(p, NEXT_GROUPS), 32'h0, 32'hFFFF_FFFF);
            end
            configure_job(p, next_job[p]);
            next_job[p]++;
          end
          pending = pending || next_job[p] < jobs_used[p];
        end
      end
      polls++;
      if (polls > 2000) begin
        fail("queued jobs never start");
        finish_run();
      end
    end while (pending);
  endtask

  task automatic wait_results(input int limit);
    bit done;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      done = 1'b1;
      for (int p = 0; p < PARTS; p++) done = done && res_count[p] >= res_expected[p];
      waited++;
    end while (!done && waited < limit);
    if (!done) begin
      for (int p = 0; p < PARTS; p++)
        if (res_count[p] < res_expected[p])
          fail($sformatf("partition %0d: %0d of %0d result beats after %0d cycles (%0d of %0d band words, %0d of %0d vector words sent)",
                         p, res_count[p], res_expected[p], limit, band_sent[p], band_words_used[p], vec_sent[p], vec_allowed[p]));
      finish_run();
    end
    $display("all results in at cycle %0d", cyc);

    // catch any beat beyond the case
    wait_clk(40);
  endtask

  task automatic wait_idle(input int limit_pclk);
    logic [31:0] value;
    int start;
    start = cyc;
    do begin
      apb_read(CLUSTER_STATUS, value);
      if (cyc - start > limit_pclk * 9) begin
        fail($sformatf("partitions not idle, CLUSTER_STATUS 0x%08h", value));
        for (int p = 0; p < PARTS; p++) begin
          apb_read(part_addr(p, STATUS), value);
          $display("partition %0d: STATUS 0x%08h, sender holds %0d vector credits and owes %0d band words", p,
                   value, vec_credits[p], band_owed[p]);
        end
        finish_run();
      end
    end while (value[7:0] != 8'hFF);
  endtask

  // Every partition idle, every credit back and no stream error.
  task automatic check_clean();
    wait_idle(400);
    for (int p = 0; p < PARTS; p++) begin
      if (vec_credits[p] != VEC_SLOTS)
        fail($sformatf("partition %0d: sender holds %0d vector credits when idle", p, vec_credits[p]));
      if (band_owed[p] != 0) fail($sformatf("partition %0d: %0d band words owed when idle", p, band_owed[p]));
      if (vec_sent[p] != vec_allowed[p])
        fail($sformatf("partition %0d: %0d of %0d vector words sent", p, vec_sent[p], vec_allowed[p]));
      if (band_sent[p] != band_words_used[p])
        fail($sformatf("partition %0d: %0d of %0d band words sent", p, band_sent[p], band_words_used[p]));
      apb_expect(part_addr(p, STATUS), ST_IDLE, 32'h1F);
    end
  endtask

  // Resets

  // Resets are driven on the falling edge of their clock. Junk on every stream goes with rst_n
  // and stays for the two cycles after it rises, in which the cluster must still accept nothing.
  task automatic assert_rst(input bit with_junk);
    @(negedge clk);
    rst_n = 1'b0;
    junk = with_junk;
  endtask

  task automatic release_rst();
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_ns = $realtime / 1ns;
    fork
      begin
        repeat (2) @(negedge clk);
        junk = 1'b0;
      end
    join_none
  endtask

  // Accesses to clk registers may be refused for 64 clk cycles and three pclk cycles after rst_n
  // rises; any access that starts later must be served.
  task automatic wait_rst_settled();
    while ($realtime / 1ns < rst_rise_ns + 64.0 * period_ns + 30.0) @(posedge pclk);
    apb_access(1'b0, CLUSTER_STATUS, 32'h0);
    if (apb_error) fail("clk registers refused after rst_n had settled");
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(20);
    release_rst();
    wait_pclk(2);
    @(negedge pclk);
    presetn = 1'b1;
    wait_rst_settled();
  endtask

  // Tests

  task automatic run_workload();
    int latency;
    int latency_low;
    int first;
    int last;
    int warmup;
    longint macs;
    longint span;
    real steady_from;
    real steady_to;
    max_cycles = 90000;
    load_case("c_workload");
    reset_all();
    new_session(1);

    // configure all eight, then release every refill stream in one cycle
    for (int p = 0; p < PARTS; p++) vec_hold[p] = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      configure_job(p, 0);
      $display("partition %0d configured at cycle %0d", p, cyc);
    end
    @(posedge clk);
    for (int p = 0; p < PARTS; p++) vec_hold[p] <= 1'b0;
    wait_results(50000);

    // figures
    latency = 0;
    latency_low = 1 << 30;
    first = 1 << 30;
    last = 0;
    warmup = 0;
    macs = 0;
    steady_from = 0.0;
    steady_to = 1.0e30;
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: latency %0d to %0d cycles, results from cycle %0d to %0d", p, latency_min[p],
               latency_max[p], first_result_cycle[p], last_result_cycle[p]);
      if (latency_max[p] > latency) latency = latency_max[p];
      if (latency_min[p] < latency_low) latency_low = latency_min[p];
      if (first_result_cycle[p] < first) first = first_result_cycle[p];
      if (last_result_cycle[p] > last) last = last_result_cycle[p];
      if (first_result_cycle[p] - first_vec_cycle[p] > warmup) warmup = first_result_cycle[p] - first_vec_cycle[p];
      if (first_result_ns[p] > steady_from) steady_from = first_result_ns[p];
      if (last_result_ns[p] < steady_to) steady_to = last_result_ns[p];
      for (int k = 0; k < jobs_used[p]; k++) macs += longint'(4 * job_groups[p][k] * job_diags[p][k]);
    end
    if (latency != latency_low)
      fail($sformatf("latency differs between groups or partitions: %0d to %0d cycles", latency_low, latency));
    $display("FIGURE latency_cycles %0d", latency);
    span = longint'(last) - longint'(first) + 1;
    $display("FIGURE macs_per_kcycle %0d", (macs * 1000) / span);
    $display("FIGURE warmup_cycles %0d", warmup);
    $display("FIGURE steady_from_ns %0d", longint'(steady_from));
    $display("FIGURE steady_to_ns %0d", longint'(steady_to));
    if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles is over %0d", latency, LATENCY_BOUND));
    if ((macs * 1000) / span < 31000) fail("fewer than 31000 multiply-accumulates per 1000 cycles");
    check_clean();
  endtask

  task automatic run_short();
    int next_job [PARTS];
    max_cycles = 60000;
    load_case("c_short");
    reset_all();
    new_session(MAX_JOBS);

    // Partition 1 answers late, 2 in bursts with a deeper credit pool, and 3 gets its refill in
    // spurts, which may hold the schedule but must keep the latency bound.
    band_mode[1] = BAND_SLOW;
    band_mode[2] = BAND_BURST;
    vec_mode[3] = VEC_THROTTLED;
    latency_checked[1] = 1'b0;

    // Partition 4 gets the last refill word of its first job late, so that the job's last band
    // credit waits for it while the next job's words follow it at once.
    vec_pause_word[4] = job_width[4][0] - 1;
    vec_pause_left[4] = 800;
    apb_write(part_addr(2, BAND_LOOKAHEAD), 32'd28);
    apb_write(part_addr(2, BAND_LIMIT), 32'd26);
    apb_expect(part_addr(2, BAND_LOOKAHEAD), 32'd28, 32'hFFFF_FFFF);
    apb_expect(part_addr(2, BAND_LIMIT), 32'd26, 32'hFFFF_FFFF);
    band_limit_cfg[2] = 26;
    band_lookahead_cfg[2] = 28;

    start_queued(next_job);
    finish_jobs(next_job);
    wait_results(20000);
    for (int p = 0; p < PARTS; p++)
      $display("partition %0d: latency %0d to %0d cycles without early arrival, results from cycle %0d to %0d", p,
               latency_min[p], latency_max[p], first_result_cycle[p], last_result_cycle[p]);
    check_clean();
  endtask

  task automatic run_apb();
    int next_job [PARTS];
    logic [31:0] value;
    int polls;
    max_cycles = 60000;
    load_case("c_short");
    reset_all();
    new_session(MAX_JOBS);
    for (int p = 1; p < PARTS; p++) jobs_used[p] = 0;
    for (int p = 1; p < PARTS; p++) band_words_used[p] = 0;
    for (int p = 1; p < PARTS; p++) res_expected[p] = 0;

    $display("apb: cluster registers");
    apb_expect(ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(BIST_START, 32'h0, 32'hFFFF_FFFF);
    apb_read(CLUSTER_STATUS, value);
    if (value[10:8] != 3'b000) fail($sformatf("CLUSTER_STATUS 0x%08h after reset", value));
    if (value[7:0] == 8'hFF) fail("partitions idle before their vector credits have returned");
    apb_write_refused(BIST_START, 32'h1);
    apb_expect(CLUSTER_STATUS, 32'h0, 32'h700);
    apb_expect(BIST_FAIL0, 32'h0, 32'hFFFF_FFFF);
    apb_expect(BIST_FAIL1, 32'h0, 32'hFFFF_FFFF);
    apb_expect(BIST_FAIL2, 32'h0, 32'hFFFF_FFFF);

    $display("apb: cluster refusals");
    apb_write_refused(ID, 32'h0);
    apb_write_refused(CLUSTER_STATUS, 32'hFFFF_FFFF);
    apb_write_refused(BIST_FAIL0, 32'hFFFF_FFFF);
    apb_write_refused(BIST_FAIL1, 32'hFFFF_FFFF);
    apb_write_refused(BIST_FAIL2, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) begin
      apb_read_refused(UNLISTED[i]);
      apb_write_refused(UNLISTED[i], 32'h1);
    end
    apb_expect(ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(CLUSTER_STATUS, 32'h0, 32'h700);

    $display("apb: partition windows");
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(part_addr(p, STATUS), 32'h0, 32'h1B);
      apb_expect(part_addr(p, NEXT_GROUPS), 32'h0, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, NEXT_COUNT), 32'h0, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, BAND_LOOKAHEAD), 32'd8, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, BAND_LIMIT), 32'd8, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, ACTIVE_GROUPS), 32'h0, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, ACTIVE_COUNT), 32'h0, 32'hFFFF_FFFF);
      apb_write(part_addr(p, NEXT_GROUPS), 32'(300 + 17 * p));
      apb_write(part_addr(p, BAND_LOOKAHEAD), 32'(9 + p));
      apb_write(part_addr(p, NEXT_PUSH), offset_word(-100 - p));
      apb_write_refused(part_addr(p, NEXT_COUNT), 32'h5);
    end
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(part_addr(p, NEXT_GROUPS), 32'(300 + 17 * p), 32'hFFFF_FFFF);
      apb_expect(part_addr(p, BAND_LOOKAHEAD), 32'(9 + p), 32'hFFFF_FFFF);
      apb_expect(part_addr(p, NEXT_COUNT), 32'h1, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, NEXT_OFFSET), 32'(-100 - p), 32'hFFFF_FFFF);
      apb_write(part_addr(p, NEXT_CLEAR), 32'h1);
      apb_expect(part_addr(p, NEXT_COUNT), 32'h0, 32'hFFFF_FFFF);
      apb_expect(part_addr(p, NEXT_OFFSET), 32'h0, 32'hFFFF_FFFF);
      apb_write(part_addr(p, NEXT_GROUPS), 32'h0);
      apb_write(part_addr(p, BAND_LOOKAHEAD), 32'd8);
    end

    // A dropped transfer takes effect at most once, and the next transfer gets its own response.
    $display("apb: transfers dropped without pready");
    apb_write(part_addr(4, NEXT_GROUPS), 32'h1234);
    apb_write(part_addr(4, BAND_LOOKAHEAD), 32'd33);
    for (int edges = 1; edges <= 8; edges++) begin
      apb_drop(1'b0, part_addr(4, NEXT_GROUPS), 32'h0, edges);
      apb_expect(part_addr(4, BAND_LOOKAHEAD), 32'd33, 32'hFFFF_FFFF);
      apb_drop(1'b0, CLUSTER_STATUS, 32'h0, edges);
      apb_expect(part_addr(4, NEXT_GROUPS), 32'h1234, 32'hFFFF_FFFF);
      apb_drop(1'b1, part_addr(4, NEXT_PUSH), offset_word(100 + edges), edges);
      apb_read(part_addr(4, NEXT_COUNT), value);
      if (value > 1) fail($sformatf("dropped push after %0d edges repeated: NEXT_COUNT %0d", edges, value));
      if (value == 1) apb_expect(part_addr(4, NEXT_OFFSET), 32'(100 + edges), 32'hFFFF_FFFF);
      apb_write(part_addr(4, NEXT_CLEAR), 32'h1);
    end
    apb_write(part_addr(4, NEXT_GROUPS), 32'h0);
    apb_write(part_addr(4, BAND_LOOKAHEAD), 32'd8);

    $display("apb: partition refusals");
    apb_read_refused(part_addr(5, 8'h04));
    apb_write_refused(part_addr(5, 8'h04), 32'h1);
    apb_read_refused(part_addr(5, 8'h2C));
    apb_write_refused(part_addr(5, 8'h7C), 32'h1);
    apb_write_refused(part_addr(5, ACTIVE_GROUPS), 32'h1);
    apb_write_refused(part_addr(5, ACTIVE_COUNT), 32'h1);
    apb_write_refused(part_addr(5, NEXT_OFFSET), 32'h1);
    apb_write_refused(part_addr(5, NEXT_OFFSET + 8'h7C), 32'h1);
    apb_expect(part_addr(5, NEXT_PUSH), 32'h0, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_CLEAR), 32'h0, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, START), 32'h0, 32'hFFFF_FFFF);
    apb_write(part_addr(5, STATUS), 32'h7);
    apb_expect(part_addr(5, STATUS), 32'h0, 32'h1B);
    apb_write_refused(part_addr(5, NEXT_PUSH), offset_word(2001));
    apb_write_refused(part_addr(5, NEXT_PUSH), offset_word(-2001));
    apb_write(part_addr(5, NEXT_PUSH), offset_word(-2000));
    apb_write_refused(part_addr(5, NEXT_PUSH), offset_word(-2000));
    apb_write(part_addr(5, NEXT_PUSH), offset_word(2000));
    apb_write_refused(part_addr(5, NEXT_PUSH), offset_word(1999));
    apb_expect(part_addr(5, NEXT_COUNT), 32'd2, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_OFFSET), 32'(-2000), 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_OFFSET + 8'h4), 32'd2000, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_OFFSET + 8'h8), 32'h0, 32'hFFFF_FFFF);
    apb_write(part_addr(5, NEXT_CLEAR), 32'h1);
    for (int i = 0; i < MAX_DIAGS; i++) apb_write(part_addr(5, NEXT_PUSH), offset_word(-2000 + 100 * i));
    apb_write_refused(part_addr(5, NEXT_PUSH), offset_word(1900));
    apb_expect(part_addr(5, NEXT_COUNT), 32'd32, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_OFFSET + 8'h7C), 32'd1100, 32'hFFFF_FFFF);
    apb_write_refused(part_addr(5, START), 32'h1);
    apb_write(part_addr(5, NEXT_CLEAR), 32'h1);
    for (int i = 0; i < 4; i++) apb_write(part_addr(5, NEXT_PUSH), offset_word(i));
    apb_write(part_addr(5, NEXT_GROUPS), 32'd10);
    apb_write_refused(part_addr(5, START), 32'h1);
    apb_write_refused(part_addr(5, START), 32'h0);
    apb_expect(part_addr(5, STATUS), 32'h0, 32'h3);
    apb_write(part_addr(5, NEXT_PUSH), offset_word(4));
    apb_write(part_addr(5, START), 32'h0);
    apb_expect(part_addr(5, STATUS), 32'h0, 32'h3);
    apb_expect(part_addr(5, NEXT_COUNT), 32'd5, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, NEXT_GROUPS), 32'd10, 32'hFFFF_FFFF);
    apb_write(part_addr(5, NEXT_CLEAR), 32'h1);
    apb_write(part_addr(5, NEXT_GROUPS), 32'h0);
    apb_write_refused(part_addr(5, BAND_LOOKAHEAD), 32'd3);
    apb_write_refused(part_addr(5, BAND_LOOKAHEAD), 32'd129);
    apb_write_refused(part_addr(5, BAND_LIMIT), 32'd0);
    apb_write_refused(part_addr(5, BAND_LIMIT), 32'd129);
    apb_expect(part_addr(5, BAND_LOOKAHEAD), 32'd8, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, BAND_LIMIT), 32'd8, 32'hFFFF_FFFF);
    apb_write(part_addr(5, BAND_LOOKAHEAD), 32'd4);
    apb_write(part_addr(5, BAND_LIMIT), 32'd1);
    apb_expect(part_addr(5, BAND_LOOKAHEAD), 32'd4, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, BAND_LIMIT), 32'd1, 32'hFFFF_FFFF);
    apb_write(part_addr(5, BAND_LOOKAHEAD), 32'd128);
    apb_write(part_addr(5, BAND_LIMIT), 32'd128);
    apb_expect(part_addr(5, BAND_LOOKAHEAD), 32'd128, 32'hFFFF_FFFF);
    apb_expect(part_addr(5, BAND_LIMIT), 32'd128, 32'hFFFF_FFFF);
    apb_write(part_addr(5, BAND_LOOKAHEAD), 32'd8);
    apb_write(part_addr(5, BAND_LIMIT), 32'd8);

    $display("apb: band word without a credit");
    wait_idle(400);
    band_stray_request[6]++;
    wait_clk(10);
    apb_expect(part_addr(6, STATUS), ST_IDLE | ST_BAND_ERROR, 32'h1F);
    apb_write(part_addr(6, STATUS), ST_BAND_ERROR);
    apb_expect(part_addr(6, STATUS), ST_IDLE, 32'h1F);

    $display("apb: refusals around the memory test");
    apb_write(part_addr(1, NEXT_GROUPS), 32'(job_groups[1][0]));
    for (int d = 0; d < job_diags[1][0]; d++) apb_write(part_addr(1, NEXT_PUSH), offset_word(job_offset[1][0][d]));
    apb_write(BIST_START, 32'h1);
    apb_write_refused(BIST_START, 32'h1);
    apb_write_refused(part_addr(1, START), 32'h1);
    apb_write_refused(part_addr(1, START), 32'h0);
    apb_expect(part_addr(1, STATUS), ST_IDLE, 32'h1F);
    apb_expect(part_addr(1, NEXT_COUNT), 32'(job_diags[1][0]), 32'hFFFF_FFFF);
    polls = 0;
    do begin
      apb_read(CLUSTER_STATUS, value);
      polls++;
    end while (value[9] == 1'b0 && polls < 200);
    if (value[10:0] != 11'h2FF) fail($sformatf("memory test ends with CLUSTER_STATUS 0x%08h", value));
    apb_write(part_addr(1, NEXT_CLEAR), 32'h1);
    apb_write(part_addr(1, NEXT_GROUPS), 32'h0);

    // A write to the queued set must be refused and the queued job must run as it was set up.
    $display("apb: queued job on partition 0");
    wait_idle(400);
    vec_hold[0] = 1'b1;
    configure_job(0, 0);
    apb_expect(part_addr(0, STATUS), ST_ACTIVE, 32'h1F);
    apb_expect(part_addr(0, ACTIVE_GROUPS), 32'(job_groups[0][0]), 32'hFFFF_FFFF);
    apb_expect(part_addr(0, ACTIVE_COUNT), 32'(job_diags[0][0]), 32'hFFFF_FFFF);
    apb_expect(part_addr(0, NEXT_COUNT), 32'h0, 32'hFFFF_FFFF);
    apb_write_refused(part_addr(0, BAND_LIMIT), 32'd8);
    apb_write_refused(BIST_START, 32'h1);
    configure_job(0, 1);
    apb_expect(part_addr(0, STATUS), ST_ACTIVE | ST_QUEUED, 32'h1F);
    apb_expect(CLUSTER_STATUS, 32'h2FE, 32'h7FF);
    apb_write_refused(part_addr(0, NEXT_GROUPS), 32'd5);
    apb_write_refused(part_addr(0, NEXT_PUSH), offset_word(1999));
    apb_write_refused(part_addr(0, NEXT_CLEAR), 32'h1);
    apb_write_refused(part_addr(0, START), 32'h1);
    apb_write_refused(part_addr(0, START), 32'h0);
    apb_write_refused(part_addr(0, BAND_LOOKAHEAD), 32'd8);
    apb_expect(part_addr(0, NEXT_GROUPS), 32'(job_groups[0][1]), 32'hFFFF_FFFF);
    apb_expect(part_addr(0, NEXT_COUNT), 32'(job_diags[0][1]), 32'hFFFF_FFFF);
    for (int d = 0; d < job_diags[0][1]; d++)
      apb_expect(part_addr(0, NEXT_OFFSET + 8'(4 * d)), 32'(job_offset[0][1][d]), 32'hFFFF_FFFF);
    @(posedge clk);
    vec_hold[0] <= 1'b0;
    next_job[0] = 2;
    for (int p = 1; p < PARTS; p++) next_job[p] = 0;
    finish_jobs(next_job);
    wait_results(20000);
    check_clean();
  endtask

  task automatic run_reset_clk();
    int next_job [PARTS];
    int reset_edge;
    bit first_ok;
    logic [31:0] value;
    int tries;
    max_cycles = 60000;
    load_case("c_short");
    reset_all();
    new_session(MAX_JOBS);
    start_queued(next_job);

    // wait for traffic on every partition
    for (int p = 0; p < PARTS; p++) while (res_count[p] < 20) @(posedge clk);

    // Place rst_n so that its first low edge falls one cycle before the second beat of a group
    // of partition 0, whose schedule repeats every 4 D cycles. That beat is then in the
    // register beside the partition, and a port stage that misses the reset shows it. The
    // write starts so that its request is raised about when rst_n falls: the access is
    // pending and no acknowledge can have been given, so it must end with pslverr.
    @(negedge clk iff res_count[0] % 2 == 1);
    reset_edge = group_start_cycle[0] + 4 * job_diags[0][0];
    while (reset_edge - cyc < 20) reset_edge += 4 * job_diags[0][0];
    @(negedge clk iff cyc >= reset_edge - 15);
    fork
      apb_access(1'b1, part_addr(2, NEXT_GROUPS), 32'h55);
    join_none
    @(negedge clk iff cyc >= reset_edge);
    $display("reset_clk: rst_n alone at cycle %0d with a write pending", cyc);
    if (!apb_busy) fail("write not pending at the reset");
    rst_n = 1'b0;
    junk = 1'b1;
    new_session(MAX_JOBS);
    wait_clk(16);

    // Keep rst_n low while the pending access ends, for up to 60 pclk cycles, so that the bus is
    // free for an access in the first pclk cycle after the reset.
    tries = 0;
    while (apb_busy && tries < 540) begin
      @(posedge clk);
      tries++;
    end
    release_rst();
    wait (!apb_busy);
    if (!apb_error) fail("access pending across rst_n did not end with pslverr");

    // access in the first pclk cycle after the reset
    apb_access(1'b1, part_addr(1, NEXT_GROUPS), 32'h9);
    first_ok = !apb_error;
    if (first_ok) $display("reset_clk: first access after rst_n completed");
    else $display("reset_clk: first access after rst_n refused");
    apb_expect(ID, ID_VALUE, 32'hFFFF_FFFF);
    wait_rst_settled();
    apb_expect(part_addr(1, NEXT_GROUPS), first_ok ? 32'h9 : 32'h0, 32'hFFFF_FFFF);
    apb_expect(part_addr(2, NEXT_GROUPS), 32'h0, 32'hFFFF_FFFF);
    apb_write(part_addr(1, NEXT_GROUPS), 32'h0);

    // Place a reset of four clk cycles between two pclk edges of a write: after the edge that
    // samples the setup phase, and after the one that raises the request.
    for (int place = 1; place <= 2; place++) begin
      fork
        apb_access(1'b1, part_addr(4, NEXT_GROUPS), 32'(48 + place));
      join_none
      wait (apb_busy);
      wait_pclk(place);
      $display("reset_clk: short rst_n at cycle %0d, %0d pclk edges into a write", cyc, place);
      assert_rst(1'b1);
      repeat (3) @(negedge clk);
      release_rst();
      if (!apb_busy) fail("write not pending across the short reset");
      wait (!apb_busy);
      if (!apb_error) fail("access pending across a short rst_n did not end with pslverr");

      // next access at once
      apb_access(1'b0, part_addr(0, STATUS), 32'h0);
      if (!apb_error && (apb_rdata & 32'h1F) != 32'h0)
        fail($sformatf("STATUS of partition 0 is 0x%08h just after rst_n", apb_rdata));
      if (apb_error) $display("reset_clk: first access after the short rst_n refused");
      else $display("reset_clk: first access after the short rst_n completed");
      wait_rst_settled();
      apb_read(part_addr(4, NEXT_GROUPS), value);
      if (value != 32'h0) fail("write pending across the short rst_n took effect");
    end

    // the case from the start
    $display("reset_clk: c_short after the resets");
    wait_idle(400);
    start_queued(next_job);
    finish_jobs(next_job);
    wait_results(20000);
    check_clean();
  endtask

  // Assert presetn alone while an access is in flight, then start the next access in the first
  // pclk cycle after it.
  task automatic presetn_pulse(input int cycles, input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    $display("reset_pclk: presetn for %0d pclk cycles at cycle %0d with an access in flight", cycles, cyc);
    fork
      apb_access(write, addr, wdata);
    join_none
    wait (apb_access_phase);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);

    // The master drops its transfer at the first edge of presetn.
    wait (!apb_busy);
    if (!apb_aborted) fail("access finished before presetn");
    presetn = 1'b1;
    apb_access(1'b0, part_addr(0, ACTIVE_COUNT), 32'h0, 1'b1);
    if (apb_error) fail("first access after presetn refused");
    else if (apb_rdata != 32'(job_diags[0][0]))
      fail($sformatf("ACTIVE_COUNT of partition 0 reads 0x%08h after presetn", apb_rdata));
  endtask

  task automatic run_reset_pclk();
    int next_job [PARTS];
    logic [31:0] value;
    max_cycles = 60000;
    load_case("c_short");
    reset_all();
    new_session(MAX_JOBS);
    jobs_used[PARTS - 1] = 1;
    start_queued(next_job);
    jobs_used[PARTS - 1] = job_count[PARTS - 1];
    for (int p = 0; p < PARTS; p++) while (res_count[p] < 4) @(posedge clk);

    // a push to partition 7's free set in flight; it takes effect at most once
    presetn_pulse(1, 1'b1, part_addr(PARTS - 1, NEXT_PUSH), offset_word(job_offset[PARTS - 1][1][0]));
    apb_read(part_addr(PARTS - 1, NEXT_COUNT), value);
    $display("reset_pclk: the push in flight took effect %0d times", value);
    if (value > 1) fail($sformatf("push in flight across presetn repeated: NEXT_COUNT %0d", value));
    if (value == 1) apb_expect(part_addr(PARTS - 1, NEXT_OFFSET), 32'(job_offset[PARTS - 1][1][0]), 32'hFFFF_FFFF);
    apb_write(part_addr(PARTS - 1, NEXT_CLEAR), 32'h1);

    // a longer presetn over a read
    presetn_pulse(5, 1'b0, part_addr(3, STATUS), 32'h0);

    finish_jobs(next_job);
    wait_results(20000);
    check_clean();
  endtask

  // Partition cases in the eight slots: special values, two jobs of D = 5, back-to-back jobs at
  // the offset limits, and a last group whose last column needs no further word. Then the
  // special values again on every partition.
  task automatic run_partition_cases();
    int next_job [PARTS];
    string names [PARTS];
    max_cycles = 120000;
    names = '{"p_special", "p_d5", "p_backtoback", "p_lastcol", "p_short", "p_special", "p_d5", "p_lastcol"};
    for (int p = 0; p < PARTS; p++) load_partition(p, {"tests/cases/", names[p]});
    reset_all();
    new_session(MAX_JOBS);
    start_queued(next_job);
    finish_jobs(next_job);
    wait_results(30000);
    check_clean();

    // Run the special values in every lane of every partition, each pass with its own credit
    // setting and sender on each partition, so that every copy sees late and early words.
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PARTS; p++) load_partition(p, pass == 0 ? "tests/cases/p_special_lanes" : "tests/cases/p_special");
      new_session(MAX_JOBS);
      for (int p = 0; p < PARTS; p++) set_sender(p, (p + 3 * pass) % PARTS);
      start_queued(next_job);
      finish_jobs(next_job);
      wait_results(30000);
      check_clean();
    end
  endtask

  // Credit settings and senders for the special passes: late answers, deep look-ahead,
  // limits below the round trip, bursts, throttled refill and the shortest look-ahead.
  localparam int SETTING_LOOKAHEAD [8] = '{8, 128, 40, 128, 20, 8, 96, 4};
  localparam int SETTING_LIMIT [8] = '{8, 128, 3, 64, 18, 1, 8, 8};
  localparam int SETTING_BAND [8] = '{BAND_SLOW, BAND_EXACT, BAND_EXACT, BAND_BURST, BAND_EXACT, BAND_SLOW, BAND_SLOW, BAND_EXACT};
  localparam int SETTING_VEC [8] = '{VEC_FULL, VEC_FULL, VEC_FULL, VEC_FULL, VEC_THROTTLED, VEC_FULL, VEC_FULL, VEC_FULL};

  task automatic set_sender(input int p, input int setting);
    string sender;
    sender = "exact";
    if (SETTING_BAND[setting] == BAND_SLOW) sender = "late";
    if (SETTING_BAND[setting] == BAND_BURST) sender = "bursty";
    if (SETTING_VEC[setting] == VEC_THROTTLED) sender = {sender, " band sender, throttled refill"};
    else sender = {sender, " band sender"};
    $display("partition %0d: BAND_LOOKAHEAD %0d, BAND_LIMIT %0d, %s", p, SETTING_LOOKAHEAD[setting],
             SETTING_LIMIT[setting], sender);
    apb_write(part_addr(p, BAND_LOOKAHEAD), 32'(SETTING_LOOKAHEAD[setting]));
    apb_write(part_addr(p, BAND_LIMIT), 32'(SETTING_LIMIT[setting]));
    band_lookahead_cfg[p] = SETTING_LOOKAHEAD[setting];
    band_limit_cfg[p] = SETTING_LIMIT[setting];
    band_mode[p] = SETTING_BAND[setting];
    vec_mode[p] = SETTING_VEC[setting];
    latency_checked[p] = SETTING_BAND[setting] != BAND_SLOW;
  endtask

  task automatic run_bist();
    int next_job [PARTS];
    logic [31:0] value;
    int polls;
    int start_cycle;
    int waited;
    max_cycles = 60000;
    load_case("c_short");
    reset_all();
    new_session(1);

    $display("bist: memory test on idle partitions");
    wait_idle(400);
    apb_write(part_addr(0, NEXT_GROUPS), 32'(job_groups[0][0]));
    for (int d = 0; d < job_diags[0][0]; d++) apb_write(part_addr(0, NEXT_PUSH), offset_word(job_offset[0][0][d]));
    start_cycle = cyc;
    apb_write(BIST_START, 32'h1);
    apb_expect(CLUSTER_STATUS, 32'h1FF, 32'h7FF);

    // a refill word while the test runs is dropped and its credit comes back
    stray_request[3]++;
    apb_write_refused(BIST_START, 32'h1);
    apb_write_refused(part_addr(0, START), 32'h1);
    apb_write_refused(part_addr(0, START), 32'h0);
    apb_expect(BIST_START, 32'h0, 32'hFFFF_FFFF);
    apb_expect(part_addr(0, STATUS), 32'h0, 32'h3);

    // March C- makes ten passes over 128 addresses, one operation a cycle at most, so done
    // cannot show before 1,280 cycles; until then the running bit must stay set.
    polls = 0;
    do begin
      apb_read(CLUSTER_STATUS, value);
      polls++;
      if (value[9:8] != 2'b01 && value[9] == 1'b0)
        fail($sformatf("memory test neither running nor done: CLUSTER_STATUS 0x%08h", value));
    end while (value[9] == 1'b0 && polls < 200);
    if (value[10:8] != 3'b010) fail($sformatf("memory test ends with CLUSTER_STATUS 0x%08h", value));
    $display("bist: test done at cycle %0d, %0d cycles after BIST_START began", cyc, cyc - start_cycle);
    if (cyc - start_cycle < 1280)
      fail($sformatf("memory test done %0d cycles after BIST_START, under the 1280 operations of March C-",
                     cyc - start_cycle));
    apb_expect(BIST_START, 32'h0, 32'hFFFF_FFFF);
    apb_expect(BIST_FAIL0, 32'h0, 32'hFFFF_FFFF);
    apb_expect(BIST_FAIL1, 32'h0, 32'hFFFF_FFFF);
    apb_expect(BIST_FAIL2, 32'h0, 32'hFFFF_FFFF);
    if (stray_sent[3] != stray_request[3]) fail("stray refill word never sent");
    apb_expect(part_addr(3, STATUS), ST_VEC_ERROR, ST_VEC_ERROR | ST_BAND_ERROR);
    wait_idle(400);
    apb_write(part_addr(3, STATUS), ST_VEC_ERROR);
    apb_expect(part_addr(3, STATUS), ST_IDLE, 32'h1F);

    // the job set up before the test starts once it is done, and runs on the tested memories
    $display("bist: job of partition 0 after the test");
    apb_write(part_addr(0, START), 32'h1);
    vec_allowed[0] += job_width[0][0];
    waited = 0;
    while (res_count[0] < res_expected[0] && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (res_count[0] < res_expected[0])
      fail($sformatf("partition 0: %0d of %0d result beats after the test", res_count[0], res_expected[0]));
    wait_idle(400);

    // a second test clears the done bit as it starts, and rst_n alone for one cycle ends it
    $display("bist: rst_n alone during a second test");
    apb_write(BIST_START, 32'h1);
    apb_expect(CLUSTER_STATUS, 32'h1FF, 32'h7FF);
    assert_rst(1'b1);
    release_rst();
    wait_rst_settled();
    apb_expect(CLUSTER_STATUS, 32'h0, 32'h700);
    new_session(1);
    wait_idle(400);

    // no test while a job runs
    $display("bist: c_short job after the test");
    vec_hold[0] = 1'b1;
    configure_job(0, 0);
    apb_write_refused(BIST_START, 32'h1);
    apb_expect(CLUSTER_STATUS, 32'h0FE, 32'h7FF);
    @(posedge clk);
    vec_hold[0] <= 1'b0;
    next_job[0] = 1;
    for (int p = 1; p < PARTS; p++) next_job[p] = 0;
    finish_jobs(next_job);
    wait_results(20000);
    check_clean();
  endtask

  initial begin
    clear_progress();
    for (int p = 0; p < PARTS; p++) begin
      for (int kind = 0; kind < 12; kind++) stream_reported[p][kind] = 1'b0;
      band_stray_request[p] = 0;
      band_stray_sent[p] = 0;
      band_owed[p] = 0;
      band_head[p] = 0;
      band_last_due[p] = 0;
      band_bursting[p] = 1'b0;
      vec_credits[p] = 0;
      stray_request[p] = 0;
      stray_sent[p] = 0;
      jobs_used[p] = 0;
      band_words_used[p] = 0;
      res_expected[p] = 0;
      vec_allowed[p] = 0;
      vec_hold[p] = 1'b0;
      vec_pause_word[p] = -1;
      vec_pause_left[p] = 0;
      band_mode[p] = BAND_EXACT;
      vec_mode[p] = VEC_FULL;
      band_limit_cfg[p] = 8;
      band_lookahead_cfg[p] = 8;
      latency_checked[p] = 1'b1;
    end
    if (!$value$plusargs("test=%s", test)) test = "";
    @(posedge clk);
    $display("cluster_tb: +test=%s, clk period %0d ps, pclk period 10000 ps", test, clk_high_ps + clk_low_ps);
    case (test)
      "workload": run_workload();
      "apb": run_apb();
      "reset_clk": run_reset_clk();
      "reset_pclk": run_reset_pclk();
      "bist": run_bist();
      "short": run_short();
      "partition_cases": run_partition_cases();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
