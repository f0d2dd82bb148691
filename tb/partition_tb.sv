// Partition testbench

module partition_tb;

  // register indices
  localparam int STATUS = 0;
  localparam int NEXT_GROUPS = 2;
  localparam int NEXT_PUSH = 3;
  localparam int NEXT_CLEAR = 4;
  localparam int NEXT_COUNT = 5;
  localparam int START = 6;
  localparam int BAND_LOOKAHEAD = 7;
  localparam int BAND_LIMIT = 8;
  localparam int ACTIVE_GROUPS = 9;
  localparam int ACTIVE_COUNT = 10;
  localparam int NEXT_OFFSET = 32;

  // status bits
  localparam logic [31:0] ACTIVE = 32'h01;
  localparam logic [31:0] QUEUED = 32'h02;
  localparam logic [31:0] IDLE = 32'h04;
  localparam logic [31:0] BAND_ERROR = 32'h08;
  localparam logic [31:0] VECTOR_ERROR = 32'h10;

  // case storage
  localparam int MAX_JOBS = 4;
  localparam int JOB_DEPTH = 256;
  localparam int BAND_DEPTH = 32768;
  localparam int VECTOR_DEPTH = 8192;
  localparam int RESULT_DEPTH = 8192;
  localparam int GROUP_DEPTH = RESULT_DEPTH / 2;

  // partition figures
  localparam int WINDOW_SLOTS = 1024;
  localparam int LATENCY_BOUND = 14;
  localparam int GROUP_SPACING = 5;
  localparam int MACS_GOAL = 3875;

  // bench margins
  // sts_idle is judged only after the bench's own counts have been steady for
  // IDLE_MARGIN cycles, because the status register trails the credit pins.
  localparam int IDLE_MARGIN = 8;
  localparam int RESET_CYCLES = 6;
  localparam int BURST_SIZE = 16;
  localparam int BURST_WAIT = 40;
  localparam int READBACK_LAST = 18;

  // credit rule margins
  // A vector word on vec_valid in cycle v is in the window from v + 2, and a
  // credit may not name it before then. A credit that waits for it is due back
  // on the pins by v + 4 at the latest, which leaves two cycles for the credit
  // decision and its port register.
  localparam int VECTOR_USABLE = 2;
  localparam int CREDIT_SETTLE = 4;
  localparam int ROTATION = 4;
  localparam int VECTOR_SLOW = 40;
  localparam logic [63:0] JUNK = 64'hdead_beef_0bad_f00d;

  // band sender modes
  localparam int SEND_FIXED = 0;
  localparam int SEND_BURST = 1;

  // latency checks
  localparam int LATENCY_FREE = 0;
  localparam int LATENCY_FIXED = 1;
  localparam int LATENCY_BOUNDED = 2;
  localparam int LATENCY_SHIFTED = 3;

  logic clk;
  logic rst_n;
  logic band_valid;
  logic [63:0] band_data;
  logic band_credit;
  logic vec_valid;
  logic [63:0] vec_data;
  logic vec_credit;
  logic res_valid;
  logic [63:0] res_data;
  logic cfg_valid;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic sts_idle;
  logic bist_mode;
  logic bist_read;
  logic bist_write;
  logic [6:0] bist_addr;
  logic bist_data;
  logic [8:0] bist_fail;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // stream sources
  logic band_send_valid;
  logic [63:0] band_send_data;
  logic band_force_valid;
  logic vec_send_valid;
  logic [63:0] vec_send_data;
  logic vec_force_valid;

  assign band_valid = band_send_valid | band_force_valid;
  assign band_data = band_force_valid ? JUNK : band_send_data;
  assign vec_valid = vec_send_valid | vec_force_valid;
  assign vec_data = vec_force_valid ? ~JUNK : vec_send_data;

  spmv_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .band_valid(band_valid),
    .band_data(band_data),
    .band_credit(band_credit),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_credit(vec_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .sts_idle(sts_idle),
    .bist_mode(bist_mode),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case contents
  logic [31:0] size_words [0:3];
  logic [31:0] job_words [0:JOB_DEPTH-1];
  logic [63:0] band_words [0:BAND_DEPTH-1];
  logic [63:0] vector_words [0:VECTOR_DEPTH-1];
  logic [63:0] result_beats [0:RESULT_DEPTH-1];
  string case_name;
  int job_count;
  int band_total;
  int vector_total;
  int result_total;
  int job_groups [0:MAX_JOBS-1];
  int job_diagonals [0:MAX_JOBS-1];
  int job_offsets [0:MAX_JOBS-1][0:31];
  int job_band_end [0:MAX_JOBS-1];
  int job_vector_end [0:MAX_JOBS-1];
  int job_result_end [0:MAX_JOBS-1];
  longint case_macs;

  // stream order of the case
  int band_needs [0:BAND_DEPTH-1];
  int band_cycle [0:BAND_DEPTH-1];
  int vector_cycle [0:VECTOR_DEPTH-1];
  int group_last_word [0:GROUP_DEPTH-1];
  int band_position [0:BAND_DEPTH-1];
  int band_credit_cycle [0:BAND_DEPTH-1];
  int job_band_start [0:MAX_JOBS-1];
  int job_head_need [0:MAX_JOBS-1];

  // run state
  string test_name;
  real period_ns;
  int cycle;
  int cycle_limit;
  int errors;
  bit finished;
  bit reset_seen;
  bit reset_before;

  // band sender
  int band_mode;
  int band_delay;
  int band_limit;
  int band_pending [$];
  int band_outstanding;
  int band_granted;
  int band_allowed;
  int band_sent;
  bit band_burst;
  int band_lookahead;

  // credit rule
  bit credit_holds_checked;
  bit credit_timing_checked;
  int credit_result_reference;

  // vector sender
  int vector_credits;
  int vector_returned;
  int vector_allowed;
  int vector_sent;
  int vector_gap;
  int vector_throttle_from;
  int vector_throttle_to;
  int vector_last_cycle;
  int first_vector_cycle;
  bit vector_hold;
  bit vector_spend;

  // result checker
  int result_allowed;
  int result_count;
  int group_start_cycle;
  int beat_cycle;
  int first_result_cycle;
  int last_result_cycle;
  real first_result_time;
  real last_result_time;
  int latency_mode;
  int latency_reference;
  int latency_shift;
  int latency_min;
  int latency_max;

  // register port
  bit cfg_pending;
  int cfg_due;
  bit cfg_pending_write;
  int cfg_pending_addr;
  logic [31:0] cfg_pending_wdata;
  int cfg_responses;
  logic [31:0] cfg_last_rdata;
  bit cfg_last_error;
  int jobs_started;

  // idle and memory test
  int quiet_age;
  int busy_age;
  bit bist_fail_allowed;

  // shadow of the next set
  int shadow_groups;
  int shadow_count;
  int shadow_offsets [0:31];
  int shadow_lookahead;
  int shadow_limit;

  // run end
  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL after %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 10)
      finish_run();
  endtask

  function automatic int floor_quarter(input int value);
    return value >>> 2;
  endfunction

  function automatic int ceil_quarter(input int value);
    return -((-value) >>> 2);
  endfunction

  // clock
  initial begin
    real high_ns;
    clk = 0;
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("bench: no +period_ns given, using %0.3f ns", period_ns);
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // load a case
  task automatic load_case(input string name);
    string folder;
    int position;
    int band_index;
    int band_end;
    int vector_base;
    int group_base;
    int groups;
    int diagonals;
    int width;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++)
      size_words[i] = 32'hffff_ffff;
    $readmemh({folder, "sizes.hex"}, size_words);
    job_count = int'(size_words[0]);
    band_total = int'(size_words[1]);
    vector_total = int'(size_words[2]);
    result_total = int'(size_words[3]);
    if (job_count < 1 || job_count > MAX_JOBS || band_total < 1 || band_total >= BAND_DEPTH
        || vector_total < 1 || vector_total >= VECTOR_DEPTH || result_total < 2 || result_total >= RESULT_DEPTH) begin
      fail($sformatf("case %s: unreadable sizes.hex", name));
      finish_run();
    end

    // fill one word past each end to catch short or long files
    for (int i = 0; i <= band_total; i++)
      band_words[i] = JUNK;
    for (int i = 0; i <= vector_total; i++)
      vector_words[i] = JUNK;
    for (int i = 0; i <= result_total; i++)
      result_beats[i] = JUNK;
    for (int i = 0; i < JOB_DEPTH; i++)
      job_words[i] = 32'hffff_ffff;
    $readmemh({folder, "jobs.hex"}, job_words);
    $readmemh({folder, "band.hex"}, band_words);
    $readmemh({folder, "vec.hex"}, vector_words);
    $readmemh({folder, "result.hex"}, result_beats);
    if (band_words[band_total-1] === JUNK || band_words[band_total] !== JUNK)
      fail($sformatf("case %s: band.hex does not hold %0d words", name, band_total));
    if (vector_words[vector_total-1] === JUNK || vector_words[vector_total] !== JUNK)
      fail($sformatf("case %s: vec.hex does not hold %0d words", name, vector_total));
    if (result_beats[result_total-1] === JUNK || result_beats[result_total] !== JUNK)
      fail($sformatf("case %s: result.hex does not hold %0d beats", name, result_total));

    // read the job table
    position = 0;
    band_index = 0;
    vector_base = 0;
    group_base = 0;
    case_macs = 0;
    for (int job = 0; job < job_count; job++) begin
      job_band_start[job] = band_index;
      job_head_need[job] = -1;
      groups = int'(job_words[position]);
      diagonals = int'(job_words[position+1]);
      if (groups < 1 || groups > 65535 || diagonals < 5 || diagonals > 32) begin
        fail($sformatf("case %s: job %0d has G = %0d, D = %0d", name, job, groups, diagonals));
        finish_run();
      end
      job_groups[job] = groups;
      job_diagonals[job] = diagonals;
      for (int d = 0; d < diagonals; d++) begin
        job_offsets[job][d] = int'(job_words[position+2+d]);
        if (job_offsets[job][d] < -2000 || job_offsets[job][d] > 2000 || (d > 0 && job_offsets[job][d] <= job_offsets[job][d-1]))
          fail($sformatf("case %s: job %0d offset %0d is %0d", name, job, d, job_offsets[job][d]));
      end
      position += 2 + diagonals;
      width = groups + ceil_quarter(job_offsets[job][diagonals-1]) - floor_quarter(job_offsets[job][0]);
      band_end = band_index + groups * diagonals;

      // walk the issue order
      for (int rotation = 0; band_index < band_end; rotation++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int step;
          int group;
          int diagonal;
          int column;
          step = rotation - slot;
          if (step >= 0) begin
            group = 4 * (step / diagonals) + slot;
            diagonal = step % diagonals;
            if (group < groups) begin
              column = 4 * group + job_offsets[job][diagonal];
              band_needs[band_index] = vector_base + floor_quarter(column) - floor_quarter(job_offsets[job][0])
                                       + ((column & 3) != 0 ? 1 : 0);
              band_position[band_index] = ROTATION * rotation + slot;
              if (group < 4 && band_needs[band_index] > job_head_need[job])
                job_head_need[job] = band_needs[band_index];
              if (band_needs[band_index] >= vector_base + width)
                fail($sformatf("case %s: group %0d diagonal %0d needs a word past the refill", name, group, diagonal));
              if (diagonal == diagonals - 1)
                group_last_word[group_base + group] = band_index;
              band_index++;
            end
          end
        end
      end
      vector_base += width;
      group_base += groups;
      job_band_end[job] = band_index;
      job_vector_end[job] = vector_base;
      job_result_end[job] = 2 * group_base;
      case_macs += longint'(4) * groups * diagonals;
    end

    // compare with the stated sizes
    if (band_index != band_total || vector_base != vector_total || 2 * group_base != result_total) begin
      fail($sformatf("case %s: sizes %0d %0d %0d, job table gives %0d %0d %0d", name,
                     band_total, vector_total, result_total, band_index, vector_base, 2 * group_base));
      finish_run();
    end
    $display("bench: case %s, %0d jobs, %0d band words, %0d vector words, %0d result beats",
             name, job_count, band_total, vector_total, result_total);
  endtask

  // start a pass over the loaded case
  task automatic rewind();
    band_pending.delete();
    band_granted = 0;
    band_allowed = 0;
    band_sent = 0;
    band_burst = 0;
    vector_allowed = 0;
    vector_sent = 0;
    vector_last_cycle = -1000;
    first_vector_cycle = -1;
    result_allowed = 0;
    result_count = 0;
    first_result_cycle = -1;
    last_result_cycle = -1;
    latency_min = 1 << 30;
    latency_max = -1;
    jobs_started = 0;
  endtask

  // stream state lost in a reset
  task automatic reset_streams();
    rewind();
    band_outstanding = 0;
    band_limit = 8;
    band_lookahead = 8;
    vector_credits = 0;
    vector_returned = 0;
    vector_spend = 0;
    cfg_pending = 0;
    group_start_cycle = -1000;
    beat_cycle = -1000;
    band_send_valid <= 0;
    vec_send_valid <= 0;
  endtask

  // outputs held while in reset
  task automatic check_reset_outputs();
    if (band_credit || vec_credit || res_valid || cfg_done || bist_fail != 0)
      fail($sformatf("output active in reset: band_credit %b vec_credit %b res_valid %b cfg_done %b bist_fail %h",
                     band_credit, vec_credit, res_valid, cfg_done, bist_fail));
  endtask

  task automatic check_known_outputs();
    if ($isunknown({band_credit, vec_credit, res_valid, cfg_done, cfg_error, sts_idle, bist_fail}))
      fail($sformatf("unknown control output: band_credit %b vec_credit %b res_valid %b cfg_done %b cfg_error %b sts_idle %b bist_fail %b",
                     band_credit, vec_credit, res_valid, cfg_done, cfg_error, sts_idle, bist_fail));
  endtask

  // register port
  task automatic observe_cfg();
    if (cfg_done) begin
      if (!cfg_pending || cfg_due != cycle) begin
        fail("cfg_done with no request two cycles before");
      end else begin
        cfg_pending = 0;
        cfg_last_error = cfg_error;
        cfg_last_rdata = cfg_rdata;
        if (cfg_pending_write && cfg_rdata != 0)
          fail($sformatf("cfg_rdata %h on a write", cfg_rdata));
        if (cfg_pending_write && !cfg_error)
          apply_write();
        cfg_responses++;
      end
    end else if (cfg_pending && cfg_due == cycle) begin
      fail($sformatf("no cfg_done two cycles after the request to index %0d", cfg_pending_addr));
      cfg_pending = 0;
      cfg_last_error = 1;
      cfg_last_rdata = 32'hffff_ffff;
      cfg_responses++;
    end

    if (cfg_valid) begin
      if (cfg_pending)
        fail("bench sent a second cfg request");
      cfg_pending = 1;
      cfg_due = cycle + 2;
      cfg_pending_write = cfg_write;
      cfg_pending_addr = int'(cfg_addr);
      cfg_pending_wdata = cfg_wdata;
    end
  endtask

  // follow accepted writes
  task automatic apply_write();
    if (cfg_pending_addr == START && cfg_pending_wdata[0]) begin
      if (jobs_started >= job_count) begin
        fail("START accepted for a job the case does not hold");
      end else begin
        band_allowed = job_band_end[jobs_started];
        vector_allowed = job_vector_end[jobs_started];
        result_allowed = job_result_end[jobs_started];
        jobs_started++;
      end
    end
    if (cfg_pending_addr == BAND_LIMIT)
      band_limit = int'(cfg_pending_wdata);
    if (cfg_pending_addr == BAND_LOOKAHEAD)
      band_lookahead = int'(cfg_pending_wdata);
  endtask

  // band credits
  task automatic observe_band();
    if (band_send_valid && band_force_valid)
      fail("bench forced a band word over a credited one");
    if (band_credit) begin
      band_granted++;
      band_outstanding++;
      band_pending.push_back(cycle);
      if (band_outstanding > band_limit)
        fail($sformatf("%0d band credits outstanding, limit %0d", band_outstanding, band_limit));
      if (band_granted > band_allowed)
        fail($sformatf("band credit %0d with only %0d words started", band_granted, band_allowed));
      else
        check_credit(band_granted - 1);
    end
  endtask

  // A vector word counts as in the window VECTOR_USABLE cycles after it was
  // on vec_valid
  function automatic bit vector_usable(input int word, input int when);
    return word < vector_sent && vector_cycle[word] <= when - VECTOR_USABLE;
  endfunction

  // check one band credit against the window and the schedule
  task automatic check_credit(input int word);
    int job;
    int needed;
    int gap;
    band_credit_cycle[word] = cycle;
    needed = band_needs[word];
    job = 0;
    while (job_band_end[job] <= word)
      job++;
    if (!vector_usable(needed, cycle))
      fail($sformatf("band credit for word %0d before vector word %0d was in the window", word, needed));

    // the first credit of a job waits for its first four row groups
    if (word == job_band_start[job]) begin
      if (!vector_usable(job_head_need[job], cycle))
        fail($sformatf("first band credit of job %0d before vector word %0d of its first four row groups was in the window",
                       job, job_head_need[job]));
      return;
    end

    // Later credits follow the schedule, held in whole rotations. A hold needs
    // a reason: the vector word, or a limit below the round trip plus two.
    gap = cycle - band_credit_cycle[word-1] - (band_position[word] - band_position[word-1]);
    if (gap < 0 || gap % ROTATION != 0) begin
      fail($sformatf("band credit for word %0d %0d cycles after word %0d, schedule gives %0d plus whole rotations",
                     word, cycle - band_credit_cycle[word-1], word - 1, band_position[word] - band_position[word-1]));
    end else if (gap > 0 && credit_holds_checked && band_limit >= band_lookahead
                 && vector_usable(needed, cycle - ROTATION - CREDIT_SETTLE + VECTOR_USABLE)) begin
      fail($sformatf("band credit for word %0d held %0d rotations, its vector word %0d was on vec_valid in cycle %0d",
                     word, gap / ROTATION, needed, vector_cycle[needed]));
    end
  endtask

  // vector credits
  task automatic observe_vector();
    if (vec_send_valid && vec_force_valid)
      fail("bench forced a vector word over a credited one");
    if (vec_credit) begin
      vector_credits++;
      if (vector_credits > WINDOW_SLOTS)
        fail($sformatf("%0d vector credits held, window has %0d slots", vector_credits, WINDOW_SLOTS));
      if (vector_returned < WINDOW_SLOTS)
        vector_returned++;
    end else if (vector_returned > 0 && vector_returned < WINDOW_SLOTS) begin
      fail($sformatf("vector credits after reset not one per cycle: gap after %0d", vector_returned));
      vector_returned = WINDOW_SLOTS;
    end
  endtask

  // result beats
  task automatic observe_results();
    int group;
    int job;
    if (res_valid) begin
      if (result_count >= result_allowed) begin
        fail($sformatf("result beat %h with no expected value", res_data));
      end else begin
        group = result_count / 2;
        job = 0;
        while (job_result_end[job] <= result_count)
          job++;
        if (res_data !== result_beats[result_count])
          fail($sformatf("result beat %0d (job %0d, group %0d, beat %0d): got %h, expected %h", result_count, job,
                         group - (job == 0 ? 0 : job_result_end[job-1] / 2), result_count % 2, res_data, result_beats[result_count]));
        if (result_count % 2 == 0) begin
          check_credit_to_result(group);
          if (cycle - group_start_cycle < GROUP_SPACING)
            fail($sformatf("group %0d starts %0d cycles after the previous one", group, cycle - group_start_cycle));
          group_start_cycle = cycle;
          if (first_result_cycle < 0) begin
            first_result_cycle = cycle;
            first_result_time = $realtime;
          end
        end else begin
          if (beat_cycle != cycle - 1)
            fail($sformatf("group %0d beats not on consecutive cycles", group));
          if (group_last_word[group] >= band_sent)
            fail($sformatf("group %0d left before its last band word was sent", group));
          else
            check_latency(group, cycle - band_cycle[group_last_word[group]]);
          last_result_cycle = cycle;
          last_result_time = $realtime;
        end
        result_count++;
      end
      beat_cycle = cycle;
    end else if (result_count % 2 == 1 && beat_cycle == cycle - 1) begin
      fail($sformatf("group %0d has no second beat", result_count / 2));
    end
  endtask

  // A group leaves a fixed distance after the issue of its last word, which
  // follows that word's credit by exactly BAND_LOOKAHEAD cycles.
  task automatic check_credit_to_result(input int group);
    int word;
    int distance;
    word = group_last_word[group];
    if (!credit_timing_checked || word >= band_granted)
      return;
    distance = cycle - band_credit_cycle[word] - band_lookahead;
    if (credit_result_reference < 0)
      credit_result_reference = distance;
    else if (distance != credit_result_reference)
      fail($sformatf("group %0d leaves %0d cycles after the credit of its last word, %0d plus BAND_LOOKAHEAD %0d expected",
                     group, cycle - band_credit_cycle[word], credit_result_reference, band_lookahead));
  endtask

  task automatic check_latency(input int group, input int latency);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    case (latency_mode)
      LATENCY_FIXED: begin
        if (latency_reference < 0)
          latency_reference = latency;
        else if (latency != latency_reference)
          fail($sformatf("group %0d latency %0d, earlier groups %0d", group, latency, latency_reference));
        if (latency > LATENCY_BOUND)
          fail($sformatf("group %0d latency %0d over %0d", group, latency, LATENCY_BOUND));
      end
      LATENCY_BOUNDED: begin
        if (latency > LATENCY_BOUND)
          fail($sformatf("group %0d latency %0d over %0d", group, latency, LATENCY_BOUND));
      end
      LATENCY_SHIFTED: begin
        if (latency != latency_reference + latency_shift)
          fail($sformatf("group %0d latency %0d, expected %0d", group, latency, latency_reference + latency_shift));
      end
      default: ;
    endcase
  endtask

  // idle status and memory test flags against the bench's own counts
  task automatic observe_idle();
    bit quiet;
    quiet = vector_credits == WINDOW_SLOTS && vector_returned == WINDOW_SLOTS && band_outstanding == 0
            && band_sent == band_allowed && vector_sent == vector_allowed
            && !(cfg_pending && cfg_pending_write && cfg_pending_addr == START);
    if (quiet) begin
      quiet_age++;
      busy_age = 0;
    end else begin
      busy_age++;
      quiet_age = 0;
    end
    if (quiet_age > IDLE_MARGIN && !sts_idle)
      fail("sts_idle low with no job and every credit home");
    if (busy_age > IDLE_MARGIN && sts_idle)
      fail("sts_idle high with a job or credits out");
    if (!bist_fail_allowed && bist_fail != 0)
      fail($sformatf("bist_fail %h", bist_fail));
  endtask

  // band sender
  task automatic drive_band();
    bit send;
    int next;
    next = cycle + 1;
    send = 0;
    if (band_pending.size() > 0) begin
      if (band_mode == SEND_BURST) begin
        if (!band_burst && (band_pending.size() >= BURST_SIZE || next - band_pending[0] >= BURST_WAIT))
          band_burst = 1;
        send = band_burst;
      end else begin
        send = next >= band_pending[0] + band_delay;
      end
    end
    band_send_valid <= 0;
    if (send) begin
      void'(band_pending.pop_front());
      band_outstanding--;
      if (band_pending.size() == 0)
        band_burst = 0;
      if (band_sent < band_allowed) begin
        band_send_valid <= 1;
        band_send_data <= band_words[band_sent];
        band_cycle[band_sent] = next;
        band_sent++;
      end
    end
  endtask

  // vector sender
  task automatic drive_vector();
    int next;
    next = cycle + 1;
    vec_send_valid <= 0;
    if (vector_credits > 0) begin
      if (vector_spend) begin
        vector_spend = 0;
        vector_credits--;
        vec_send_valid <= 1;
        vec_send_data <= JUNK;
      end else if (!vector_hold && vector_sent < vector_allowed
                   && (vector_sent < vector_throttle_from || vector_sent >= vector_throttle_to
                       || next - vector_last_cycle >= vector_gap)) begin
        vector_credits--;
        vec_send_valid <= 1;
        vec_send_data <= vector_words[vector_sent];
        vector_cycle[vector_sent] = next;
        vector_sent++;
        vector_last_cycle = next;
        if (first_vector_cycle < 0)
          first_vector_cycle = next;
      end
    end
  endtask

  // cycle monitor
  always @(posedge clk) begin
    if (!finished) begin
      if (reset_before)
        check_reset_outputs();
      if (reset_seen)
        check_known_outputs();
      if (!rst_n) begin
        reset_streams();
        reset_seen = 1;
      end else if (reset_seen) begin
        observe_cfg();
        observe_band();
        observe_vector();
        observe_results();
        observe_idle();
        drive_band();
        drive_vector();
      end
      reset_before = !rst_n;
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
        finish_run();
      end
    end
  end

  // The sequence drives on the falling edge and the monitor samples and drives
  // on the rising edge, so the two never race.
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int responses;
    @(negedge clk);
    responses = cfg_responses;
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr = address[5:0];
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 0;
    cfg_write = 0;
    for (int waited = 0; cfg_responses == responses; waited++) begin
      if (waited > 4) begin
        fail("register access never completed");
        finish_run();
      end
      @(negedge clk);
    end
    rdata = cfg_last_rdata;
    error = cfg_last_error;
  endtask

  task automatic write_ok(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    cfg_access(1, address, data, rdata, error);
    if (error)
      fail($sformatf("write of %h to index %0d refused", data, address));
  endtask

  task automatic write_refused(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    cfg_access(1, address, data, rdata, error);
    if (!error)
      fail($sformatf("write of %h to index %0d not refused", data, address));
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    bit error;
    cfg_access(0, address, 0, value, error);
    if (error)
      fail($sformatf("read of index %0d refused", address));
  endtask

  task automatic read_expect(input int address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("index %0d reads %h, expected %h", address, value, expected));
  endtask

  task automatic read_refused(input int address);
    logic [31:0] rdata;
    bit error;
    cfg_access(0, address, 0, rdata, error);
    if (!error)
      fail($sformatf("read of index %0d not refused", address));
  endtask

  // first reset of a run
  task automatic start_bench();
    rst_n = 0;
    tick(RESET_CYCLES);
    rst_n = 1;
    wait_credits_home(test_name);
    read_expect(STATUS, IDLE);
  endtask

  task automatic wait_credits_home(input string where);
    int waited;
    waited = 0;
    while (vector_returned < WINDOW_SLOTS || vector_credits < WINDOW_SLOTS) begin
      waited++;
      if (waited > WINDOW_SLOTS + 200) begin
        fail($sformatf("%s: %0d of %0d vector credits home", where, vector_credits, WINDOW_SLOTS));
        finish_run();
      end
      tick(1);
    end
    $display("%s: %0d vector credits home at cycle %0d", where, WINDOW_SLOTS, cycle);
  endtask

  // configure one job as software does
  task automatic configure_job(input int job);
    write_ok(NEXT_GROUPS, job_groups[job]);
    for (int d = 0; d < job_diagonals[job]; d++)
      write_ok(NEXT_PUSH, job_offsets[job][d]);
    write_ok(START, 1);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_register(STATUS, status);
    while ((status & mask) != value) begin
      polls++;
      if (polls > 40000) begin
        fail($sformatf("STATUS never showed %s", what));
        finish_run();
      end
      read_register(STATUS, status);
    end
  endtask

  // a later job must find the earlier one still issuing
  task automatic expect_queued(input int job);
    logic [31:0] status;
    read_register(STATUS, status);
    if (band_sent >= job_band_end[job-1])
      fail($sformatf("job %0d was not started while job %0d ran", job, job - 1));
    else if ((status & (ACTIVE | QUEUED)) != (ACTIVE | QUEUED))
      fail($sformatf("STATUS %h after the START of job %0d, expected active and queued", status, job));
  endtask

  task automatic run_jobs(input int first);
    for (int job = first; job < job_count; job++) begin
      if (job > 0)
        wait_status(QUEUED, 0, "the queued job active");
      configure_job(job);
      if (job > 0)
        expect_queued(job);
      $display("%s: job %0d of %s started at cycle %0d", test_name, job, case_name, cycle);
    end
  endtask

  task automatic finish_jobs(input string phase, input logic [31:0] errors_set);
    int waited;
    waited = 0;
    while (result_count < result_total || quiet_age <= IDLE_MARGIN) begin
      waited++;
      if (waited > 16 * band_total + 20000) begin
        fail($sformatf("%s: %0d of %0d result beats, %0d of %0d band words", phase,
                       result_count, result_total, band_sent, band_total));
        finish_run();
      end
      tick(1);
    end
    if (jobs_started != job_count)
      fail($sformatf("%s: %0d of %0d jobs started", phase, jobs_started, job_count));
    read_expect(STATUS, IDLE | errors_set);
    $display("%s: %0d result beats checked, latency %0d to %0d cycles, done at cycle %0d",
             phase, result_count, latency_min, latency_max, cycle);
  endtask

  // one full pass of the loaded case
  task automatic run_case(input string phase, input int mode, input logic [31:0] errors_set);
    rewind();
    latency_mode = mode;
    if (mode == LATENCY_FIXED)
      latency_reference = -1;
    run_jobs(0);
    finish_jobs(phase, errors_set);
  endtask

  // next-set shadow
  task automatic shadow_clear();
    shadow_count = 0;
    for (int i = 0; i < 32; i++)
      shadow_offsets[i] = 0;
  endtask

  task automatic check_shadow(input string where);
    $display("config: checking registers (%s)", where);
    read_expect(NEXT_GROUPS, shadow_groups);
    read_expect(NEXT_COUNT, shadow_count);
    for (int i = 0; i < 32; i++)
      read_expect(NEXT_OFFSET + i, shadow_offsets[i]);
    read_expect(BAND_LOOKAHEAD, shadow_lookahead);
    read_expect(BAND_LIMIT, shadow_limit);
  endtask

  task automatic push_ok(input int offset);
    write_ok(NEXT_PUSH, offset);
    shadow_offsets[shadow_count] = offset;
    shadow_count++;
    read_expect(NEXT_COUNT, shadow_count);
  endtask

  task automatic push_refused(input int offset);
    write_refused(NEXT_PUSH, offset);
    read_expect(NEXT_COUNT, shadow_count);
  endtask

  function automatic bit listed(input int address);
    return address == STATUS || (address >= NEXT_GROUPS && address <= ACTIVE_COUNT) || address >= NEXT_OFFSET;
  endfunction

  // reset in mid-traffic
  task automatic reset_in_traffic(input bit words_after, input int length);
    int waited;
    waited = 0;
    while (!(result_count >= 16 && band_outstanding > 0 && vector_sent > 0 && vector_sent < vector_allowed)) begin
      waited++;
      if (waited > 20000) begin
        fail("reset: traffic never reached the reset point");
        finish_run();
      end
      tick(1);
    end

    // launch a read that the reset catches in flight
    @(negedge clk);
    cfg_valid = 1;
    cfg_write = 0;
    cfg_addr = STATUS;
    $display("reset: rst_n low at cycle %0d (length %0d), %0d band credits and %0d vector words out, %0d beats out",
             cycle + 1, length, band_outstanding, vector_allowed - vector_sent, result_count);

    // offer words and a write all through the reset
    @(negedge clk);
    rst_n = 0;
    cfg_valid = 1;
    cfg_write = 1;
    cfg_addr = NEXT_GROUPS;
    cfg_wdata = 32'h77;
    band_force_valid = 1;
    vec_force_valid = 1;
    tick(length);

    // access the port in the first cycle after the reset
    rst_n = 1;
    band_force_valid = words_after;
    vec_force_valid = words_after;
    cfg_valid = 1;
    cfg_write = words_after;
    cfg_addr = words_after ? NEXT_GROUPS : STATUS;
    cfg_wdata = 5;
    waited = cfg_responses;
    @(negedge clk);
    band_force_valid = 0;
    vec_force_valid = 0;
    cfg_valid = 0;
    cfg_write = 0;
    tick(3);
    if (cfg_responses != waited + 1)
      fail("reset: no response to the access in the first cycle after reset");
    else if (cfg_last_error)
      fail("reset: access in the first cycle after reset refused");
    else if (!words_after && cfg_last_rdata != 0)
      fail($sformatf("reset: STATUS %h in the first cycle after reset, expected 0", cfg_last_rdata));
  endtask

  // reset with a write in the first cycle after it
  task automatic reset_pulse(input int length);
    int responses;
    @(negedge clk);
    rst_n = 0;
    tick(length);
    rst_n = 1;
    cfg_valid = 1;
    cfg_write = 1;
    cfg_addr = NEXT_GROUPS;
    cfg_wdata = 5;
    responses = cfg_responses;
    @(negedge clk);
    cfg_valid = 0;
    cfg_write = 0;
    tick(3);
    if (cfg_responses != responses + 1)
      fail("reset: no response to the write in the first cycle after reset");
    else if (cfg_last_error)
      fail("reset: write in the first cycle after reset refused");
  endtask

  // March C- on the memory test port
  task automatic bist_step(input bit write, input bit read, input int address, input bit data);
    @(negedge clk);
    bist_write = write;
    bist_read = read;
    bist_addr = address[6:0];
    bist_data = data;
  endtask

  // A memory fails a read unless the word at the address equals the background.
  // Every staging line holds a band word, none of them uniform. Window slot k
  // is bank k mod 8, address k div 8, and slots not written since March C-
  // still hold zeros.
  function automatic logic [8:0] stream_fail(input int address, input bit background);
    logic [8:0] mask;
    logic [63:0] word;
    mask = 9'd1;
    for (int b = 0; b < 8; b++) begin
      word = 64'd0;
      for (int slot = 8 * address + b; slot < vector_sent; slot += WINDOW_SLOTS)
        word = vector_words[slot];
      mask[1+b] = word != {64{background}};
    end
    return mask;
  endfunction

  task automatic bist_readback(input int address, input bit background);
    @(negedge clk);
    bist_mode = 1;
    tick(2);
    if (bist_fail != 0)
      fail($sformatf("bist: bist_fail %h after bist_mode rose", bist_fail));
    bist_step(0, 1, address, background);
    bist_step(0, 0, 0, 0);
    tick(8);
    if (bist_fail !== stream_fail(address, background))
      fail($sformatf("bist: read of address %0d against %0d gives bist_fail %h, expected %h",
                     address, background, bist_fail, stream_fail(address, background)));
    @(negedge clk);
    bist_mode = 0;
    tick(2);
  endtask

  task automatic march();
    for (int a = 0; a < 128; a++)
      bist_step(1, 0, a, 0);
    for (int a = 0; a < 128; a++) begin
      bist_step(0, 1, a, 0);
      bist_step(1, 0, a, 1);
    end
    for (int a = 0; a < 128; a++) begin
      bist_step(0, 1, a, 1);
      bist_step(1, 0, a, 0);
    end
    for (int a = 127; a >= 0; a--) begin
      bist_step(0, 1, a, 0);
      bist_step(1, 0, a, 1);
    end
    for (int a = 127; a >= 0; a--) begin
      bist_step(0, 1, a, 1);
      bist_step(1, 0, a, 0);
    end
    for (int a = 0; a < 128; a++)
      bist_step(0, 1, a, 0);
    bist_step(0, 0, 0, 0);
  endtask

  // runs
  task automatic test_workload();
    int span;
    longint macs_per_kcycle;
    real window;
    start_bench();
    load_case("p_workload");
    band_mode = SEND_FIXED;
    band_delay = 6;
    run_case("workload", LATENCY_FIXED, 0);
    span = last_result_cycle - first_result_cycle + 1;
    macs_per_kcycle = case_macs * 1000 / span;
    window = (last_result_time - first_result_time) / 4.0;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE macs_per_kcycle %0d", macs_per_kcycle);
    $display("FIGURE warmup_cycles %0d", first_result_cycle - first_vector_cycle);
    $display("FIGURE steady_from_ns %0d", $rtoi(first_result_time + window));
    $display("FIGURE steady_to_ns %0d", $rtoi(last_result_time - window));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("workload: latency %0d over %0d", latency_max, LATENCY_BOUND));
    if (macs_per_kcycle < MACS_GOAL)
      fail($sformatf("workload: %0d multiply-accumulates per 1000 cycles, goal %0d", macs_per_kcycle, MACS_GOAL));
  endtask

  task automatic test_case(input string name);
    start_bench();
    load_case(name);
    band_mode = SEND_FIXED;
    band_delay = 6;
    run_case(test_name, LATENCY_FIXED, 0);
  endtask

  // run the specials again, in every lane and on both operands
  task automatic test_special();
    test_case("p_special");
    load_case("p_special_lanes");
    run_case("special lanes", LATENCY_FIXED, 0);
  endtask

  // Two full tables of 32 offsets follow the back-to-back jobs. The refill of
  // the first job slows to one word in VECTOR_SLOW cycles after its first
  // four row groups, so that its credits wait on vector words.
  task automatic test_backtoback();
    test_case("p_backtoback");
    load_case("p_full");
    $display("backtoback: full tables, refill of job 0 slowed after word %0d", job_head_need[0]);
    vector_throttle_from = job_head_need[0] + 1;
    vector_throttle_to = job_vector_end[0];
    vector_gap = VECTOR_SLOW;
    run_case("full tables", LATENCY_BOUNDED, 0);
    vector_throttle_from = 1 << 30;
    vector_throttle_to = 1 << 30;
  endtask

  task automatic test_reset();
    start_bench();
    load_case("p_short");
    band_mode = SEND_FIXED;
    band_delay = 6;

    // move the band settings off their reset values
    write_ok(BAND_LOOKAHEAD, 12);
    write_ok(BAND_LIMIT, 10);
    band_delay = 10;

    // reset with only a read after it
    $display("reset: first reset, an access in the first cycle after it");
    rewind();
    latency_mode = LATENCY_FREE;
    vector_throttle_from = 0;
    vector_gap = 3;
    configure_job(0);
    wait_status(ACTIVE | QUEUED, ACTIVE, "job 0 active");
    configure_job(1);
    reset_in_traffic(0, RESET_CYCLES);
    wait_credits_home("reset");
    read_expect(STATUS, IDLE);
    read_expect(NEXT_GROUPS, 0);
    read_expect(NEXT_COUNT, 0);
    read_expect(ACTIVE_GROUPS, 0);
    read_expect(ACTIVE_COUNT, 0);
    read_expect(BAND_LOOKAHEAD, 8);
    read_expect(BAND_LIMIT, 8);
    band_delay = 6;

    // reset, then offer words in the first cycle after it
    $display("reset: second reset, words offered in the first cycle after it");
    rewind();
    configure_job(0);
    wait_status(ACTIVE | QUEUED, ACTIVE, "job 0 active");
    configure_job(1);
    reset_in_traffic(1, RESET_CYCLES);
    wait_credits_home("reset");
    read_expect(NEXT_GROUPS, 5);
    read_expect(STATUS, IDLE | BAND_ERROR | VECTOR_ERROR);
    write_ok(STATUS, BAND_ERROR | VECTOR_ERROR);
    read_expect(STATUS, IDLE);

    // reset for a single cycle in mid-traffic
    $display("reset: one-cycle reset, an access in the first cycle after it");
    write_ok(BAND_LOOKAHEAD, 12);
    write_ok(BAND_LIMIT, 10);
    band_delay = 10;
    rewind();
    configure_job(0);
    wait_status(ACTIVE | QUEUED, ACTIVE, "job 0 active");
    configure_job(1);
    reset_in_traffic(0, 1);
    band_delay = 6;
    read_expect(NEXT_GROUPS, 0);
    read_expect(ACTIVE_COUNT, 0);
    read_expect(BAND_LOOKAHEAD, 8);
    read_expect(BAND_LIMIT, 8);

    // reset again while the window returns its credits
    tick(WINDOW_SLOTS / 3);
    $display("reset: one-cycle reset with %0d of %0d vector credits home", vector_credits, WINDOW_SLOTS);
    if (vector_credits == 0 || vector_credits >= WINDOW_SLOTS)
      fail("reset: vector credits not in mid-return");
    reset_pulse(1);
    wait_credits_home("reset");
    read_expect(NEXT_GROUPS, 5);
    read_expect(NEXT_COUNT, 0);
    read_expect(BAND_LOOKAHEAD, 8);
    read_expect(BAND_LIMIT, 8);
    read_expect(STATUS, IDLE);
    write_ok(NEXT_GROUPS, 0);

    // run the whole case afterwards
    $display("reset: full run after the resets");
    vector_throttle_from = 1 << 30;
    run_case("reset", LATENCY_FIXED, 0);
  endtask

  task automatic test_config();
    start_bench();
    load_case("p_short");
    band_mode = SEND_FIXED;
    band_delay = 6;
    shadow_groups = 0;
    shadow_lookahead = 8;
    shadow_limit = 8;
    shadow_clear();

    // check the reset values
    check_shadow("reset values");
    read_expect(ACTIVE_GROUPS, 0);
    read_expect(ACTIVE_COUNT, 0);
    read_expect(NEXT_PUSH, 0);
    read_expect(NEXT_CLEAR, 0);
    read_expect(START, 0);

    // refuse offsets that the table does not list
    $display("config: unlisted offsets");
    for (int address = 0; address < 64; address++) begin
      if (!listed(address)) begin
        read_refused(address);
        write_refused(address, 32'hffff_ffff);
      end
    end
    read_expect(STATUS, IDLE);
    check_shadow("after unlisted offsets");

    // refuse writes to read-only registers
    $display("config: read-only registers");
    write_refused(NEXT_COUNT, 5);
    write_refused(ACTIVE_GROUPS, 5);
    write_refused(ACTIVE_COUNT, 5);
    for (int i = 0; i < 32; i++)
      write_refused(NEXT_OFFSET + i, 5);
    read_expect(ACTIVE_GROUPS, 0);
    read_expect(ACTIVE_COUNT, 0);
    check_shadow("after read-only writes");

    // ignore status bits other than the errors
    write_ok(STATUS, 32'hffff_ffe7);
    read_expect(STATUS, IDLE);

    // fill, overfill and clear the next table
    $display("config: next table");
    write_ok(NEXT_GROUPS, 32'hbeef);
    shadow_groups = 32'hbeef;
    read_expect(NEXT_GROUPS, shadow_groups);
    push_ok(-2000);
    push_refused(-2000);
    push_refused(-2001);
    push_refused(2001);
    push_refused(2047);
    push_refused(-2048);
    for (int i = 1; i < 32; i++)
      push_ok(-2000 + 125 * i);
    push_refused(2000);
    check_shadow("full table");
    write_ok(NEXT_CLEAR, 1);
    shadow_clear();
    check_shadow("after NEXT_CLEAR");
    push_ok(-9);
    push_refused(-9);
    push_refused(-10);
    push_ok(0);
    check_shadow("after pushes");

    // take the offset from bits 11:0 alone
    write_ok(NEXT_PUSH, 32'hfff0_0007);
    shadow_offsets[shadow_count] = 7;
    shadow_count++;
    push_refused(32'h0000_7007);
    push_refused(32'h0000_1ff8);
    write_ok(NEXT_GROUPS, 32'h1234_0028);
    shadow_groups = 32'h28;
    check_shadow("after pushes with high bits set");
    write_ok(NEXT_GROUPS, 32'hbeef);
    shadow_groups = 32'hbeef;
    write_ok(NEXT_CLEAR, 1);
    shadow_clear();

    // check the band credit registers
    $display("config: band credit registers");
    write_refused(BAND_LOOKAHEAD, 0);
    write_refused(BAND_LOOKAHEAD, 3);
    write_refused(BAND_LOOKAHEAD, 129);
    write_refused(BAND_LOOKAHEAD, 264);
    write_refused(BAND_LIMIT, 0);
    write_refused(BAND_LIMIT, 129);
    write_refused(BAND_LIMIT, 262);
    check_shadow("after refused band settings");
    write_ok(BAND_LOOKAHEAD, 4);
    read_expect(BAND_LOOKAHEAD, 4);
    write_ok(BAND_LOOKAHEAD, 128);
    read_expect(BAND_LOOKAHEAD, 128);
    write_ok(BAND_LOOKAHEAD, 8);
    write_ok(BAND_LIMIT, 1);
    read_expect(BAND_LIMIT, 1);
    write_ok(BAND_LIMIT, 128);
    read_expect(BAND_LIMIT, 128);
    write_ok(BAND_LIMIT, 8);
    check_shadow("band settings restored");

    // refuse START with too few diagonals or no groups
    $display("config: START refusals");
    write_ok(NEXT_GROUPS, 40);
    shadow_groups = 40;
    for (int d = 0; d < 4; d++)
      push_ok(job_offsets[0][d]);
    write_refused(START, 1);
    write_refused(START, 0);
    read_expect(STATUS, IDLE);
    push_ok(job_offsets[0][4]);
    write_ok(START, 0);
    read_expect(STATUS, IDLE);
    write_ok(NEXT_GROUPS, 0);
    shadow_groups = 0;
    write_refused(START, 1);
    write_refused(START, 0);
    read_expect(STATUS, IDLE);
    check_shadow("after refused STARTs");
    write_ok(NEXT_CLEAR, 1);
    shadow_clear();

    // queue a job and refuse writes to its set
    $display("config: job 0 active, job 1 queued");
    rewind();
    latency_mode = LATENCY_FIXED;
    latency_reference = -1;
    vector_hold = 1;
    configure_job(0);
    wait_status(ACTIVE | QUEUED, ACTIVE, "job 0 active");
    read_expect(ACTIVE_GROUPS, job_groups[0]);
    read_expect(ACTIVE_COUNT, job_diagonals[0]);
    check_shadow("next set while job 0 runs");
    write_refused(BAND_LOOKAHEAD, 8);
    write_refused(BAND_LIMIT, 8);

    // fill the other set to 32 entries, mixing the sign and every offset bit
    $display("config: full table in the second set");
    push_ok(-2000);
    for (int i = 1; i < 31; i++)
      push_ok(-2000 + 129 * i - (i % 3));
    push_ok(2000);
    push_refused(2000);
    check_shadow("second set full");
    write_refused(START, 0);
    write_ok(NEXT_GROUPS, 7);
    shadow_groups = 7;
    write_ok(START, 0);
    read_expect(STATUS, ACTIVE);
    write_ok(NEXT_CLEAR, 1);
    write_ok(NEXT_GROUPS, 0);
    shadow_groups = 0;
    shadow_clear();
    check_shadow("second set cleared");

    configure_job(1);
    read_expect(STATUS, ACTIVE | QUEUED);
    write_refused(START, 0);
    write_refused(START, 1);
    write_refused(NEXT_GROUPS, 7);
    write_refused(NEXT_PUSH, 100);
    write_refused(NEXT_CLEAR, 1);
    write_refused(BAND_LOOKAHEAD, 8);
    write_refused(BAND_LIMIT, 8);
    read_expect(STATUS, ACTIVE | QUEUED);
    if (band_granted != 0)
      fail("config: band credit granted with no vector word sent");
    vector_hold = 0;
    wait_status(QUEUED, 0, "job 1 active");
    check_shadow("freed set");
    read_expect(ACTIVE_GROUPS, job_groups[1]);
    read_expect(ACTIVE_COUNT, job_diagonals[1]);
    configure_job(2);
    finish_jobs("config", 0);
    write_ok(BAND_LOOKAHEAD, 8);
    write_ok(BAND_LIMIT, 8);
  endtask

  task automatic test_senders();
    int exact_latency;
    start_bench();
    load_case("p_short");
    band_mode = SEND_FIXED;

    $display("senders: exact sender");
    band_delay = 6;
    run_case("senders exact", LATENCY_FIXED, 0);
    exact_latency = latency_reference;

    $display("senders: early sender");
    band_delay = 3;
    latency_reference = exact_latency;
    latency_shift = 3;
    run_case("senders early", LATENCY_SHIFTED, 0);

    $display("senders: bursty sender");
    write_ok(BAND_LOOKAHEAD, 64);
    write_ok(BAND_LIMIT, 64);
    band_mode = SEND_BURST;
    credit_holds_checked = 0;
    credit_timing_checked = 0;
    run_case("senders bursty", LATENCY_FREE, 0);
    credit_holds_checked = 1;
    credit_timing_checked = 1;

    $display("senders: longest look-ahead, sender answering in 6");
    write_ok(BAND_LOOKAHEAD, 128);
    write_ok(BAND_LIMIT, 128);
    band_mode = SEND_FIXED;
    band_delay = 6;
    latency_reference = exact_latency;
    latency_shift = 120;
    run_case("senders look-ahead 128 early", LATENCY_SHIFTED, 0);

    // hold on vector words while credits run 128 cycles ahead
    $display("senders: longest look-ahead, throttled refill");
    band_delay = 126;
    vector_throttle_from = 14;
    vector_gap = 12;
    run_case("senders look-ahead 128 throttled", LATENCY_FIXED, 0);
    vector_throttle_from = 1 << 30;
    write_ok(BAND_LIMIT, 8);

    $display("senders: shortest look-ahead, exact sender");
    write_ok(BAND_LOOKAHEAD, 4);
    band_mode = SEND_FIXED;
    band_delay = 2;
    latency_reference = exact_latency;
    rewind();
    latency_mode = LATENCY_FIXED;
    run_jobs(0);
    finish_jobs("senders look-ahead 4", 0);

    $display("senders: look-ahead and limit 16, sender answering in 6");
    write_ok(BAND_LOOKAHEAD, 16);
    write_ok(BAND_LIMIT, 16);
    band_delay = 6;
    latency_reference = exact_latency;
    latency_shift = 8;
    run_case("senders look-ahead 16", LATENCY_SHIFTED, 0);
    write_ok(BAND_LOOKAHEAD, 8);
    write_ok(BAND_LIMIT, 8);

    $display("senders: throttled refill");
    band_mode = SEND_FIXED;
    band_delay = 6;
    vector_throttle_from = 14;
    vector_gap = 12;
    run_case("senders throttled", LATENCY_BOUNDED, 0);
    vector_throttle_from = 1 << 30;

    // sweep every look-ahead with an exact sender
    $display("senders: look-ahead 4 to 128 with a sender answering in BAND_LOOKAHEAD - 2, case p_special");
    load_case("p_special");
    for (int lookahead = 4; lookahead <= 128; lookahead++) begin
      write_ok(BAND_LOOKAHEAD, lookahead);
      write_ok(BAND_LIMIT, lookahead);
      band_delay = lookahead - 2;
      latency_reference = exact_latency;
      latency_shift = 0;
      run_case($sformatf("senders look-ahead %0d", lookahead), LATENCY_SHIFTED, 0);
    end
    write_ok(BAND_LOOKAHEAD, 8);
    write_ok(BAND_LIMIT, 8);
    load_case("p_short");
    band_delay = 6;

    $display("senders: limit 4, exact sender");
    write_ok(BAND_LIMIT, 4);
    credit_holds_checked = 0;
    run_case("senders limit 4", LATENCY_FREE, 0);
    write_ok(BAND_LIMIT, 8);

    $display("senders: slow sender");
    band_delay = 9;
    credit_timing_checked = 0;
    run_case("senders slow", LATENCY_FREE, 0);
    if (latency_max <= exact_latency)
      fail("senders: a slow sender caused no hold");
  endtask

  task automatic test_bist();
    logic [8:0] expected_fail;
    start_bench();
    load_case("p_short");
    band_mode = SEND_FIXED;
    band_delay = 6;

    // try a job start and a refill word while the test owns the memories
    @(negedge clk);
    bist_mode = 1;
    tick(2);
    $display("bist: START and a vector word with bist_mode high");
    write_ok(NEXT_GROUPS, job_groups[0]);
    for (int d = 0; d < job_diagonals[0]; d++)
      write_ok(NEXT_PUSH, job_offsets[0][d]);
    write_refused(START, 1);
    write_refused(START, 0);
    read_expect(STATUS, IDLE);
    read_expect(NEXT_COUNT, job_diagonals[0]);
    write_ok(NEXT_CLEAR, 1);
    write_ok(NEXT_GROUPS, 0);
    vector_spend = 1;
    tick(2);
    wait_credits_home("bist");
    read_expect(STATUS, IDLE | VECTOR_ERROR);
    write_ok(STATUS, VECTOR_ERROR);
    read_expect(STATUS, IDLE);

    // run March C-
    $display("bist: March C- at cycle %0d", cycle);
    march();
    tick(7);
    if (bist_fail != 0)
      fail($sformatf("bist: March C- fails %h", bist_fail));
    $display("bist: March C- clean at cycle %0d", cycle);

    // read against the wrong background, which must fail every memory
    bist_fail_allowed = 1;
    bist_step(0, 1, 5, 1);
    bist_step(0, 0, 0, 0);
    tick(7);
    if (bist_fail != 9'h1ff)
      fail($sformatf("bist: read against the wrong background gives bist_fail %h", bist_fail));
    @(negedge clk);
    bist_mode = 0;
    tick(4);
    if (bist_fail != 9'h1ff)
      fail($sformatf("bist: bist_fail %h after bist_mode fell, expected it held", bist_fail));
    @(negedge clk);
    bist_mode = 1;
    tick(10);
    if (bist_fail != 0)
      fail($sformatf("bist: bist_fail %h after bist_mode rose again", bist_fail));
    bist_fail_allowed = 0;
    bist_step(0, 1, 5, 0);
    bist_step(0, 0, 0, 0);
    tick(10);
    @(negedge clk);
    bist_mode = 0;
    tick(4);

    // run the streams afterwards
    run_case("bist", LATENCY_FIXED, 0);

    // Read the run's words back through the test port. Each read starts a
    // test of its own, so that bist_fail shows that read alone.
    $display("bist: reading back the words of the run at cycle %0d", cycle);
    bist_fail_allowed = 1;
    for (int address = 0; address <= READBACK_LAST; address++) begin
      for (int background = 0; background < 2; background++)
        bist_readback(address, background);
    end
    bist_readback(127, 0);
    bist_readback(127, 1);

    // reset while the test owns the memories, and read in the first cycle after it
    $display("bist: reset during the memory test at cycle %0d", cycle);
    @(negedge clk);
    bist_mode = 1;
    tick(2);
    bist_step(0, 1, 1, 1);
    bist_step(0, 0, 0, 0);
    tick(8);
    if (bist_fail == 0)
      fail("bist: read before the reset found no mismatch");
    expected_fail = stream_fail(0, 0);
    rst_n = 0;
    tick(RESET_CYCLES);
    rst_n = 1;
    bist_read = 1;
    bist_addr = 7'd0;
    bist_data = 0;
    @(negedge clk);
    bist_read = 0;
    tick(8);
    if (bist_fail !== expected_fail)
      fail($sformatf("bist: read in the first cycle after reset gives bist_fail %h, expected %h",
                     bist_fail, expected_fail));

    // clear the result with a new test before the streams run again
    @(negedge clk);
    bist_mode = 0;
    tick(2);
    @(negedge clk);
    bist_mode = 1;
    tick(4);
    @(negedge clk);
    bist_mode = 0;
    tick(2);
    bist_fail_allowed = 0;
    wait_credits_home("bist");
    read_expect(STATUS, IDLE);
    run_case("bist after reset", LATENCY_FIXED, 0);
  endtask

  task automatic test_protocol();
    // offer vector words before any credit
    // The second word falls in the cycle of the first credit on the pin,
    // which the sender cannot have seen yet, so it is discarded too.
    rst_n = 0;
    tick(RESET_CYCLES);
    rst_n = 1;
    vec_force_valid = 1;
    @(negedge clk);
    @(negedge clk);
    vec_force_valid = 0;
    wait_credits_home("protocol");
    read_expect(STATUS, IDLE | VECTOR_ERROR);

    // offer a band word with no job
    $display("protocol: band word with no credit");
    @(negedge clk);
    band_force_valid = 1;
    @(negedge clk);
    band_force_valid = 0;
    tick(2);
    read_expect(STATUS, IDLE | BAND_ERROR | VECTOR_ERROR);

    // clear the error bits one at a time
    write_ok(STATUS, 0);
    read_expect(STATUS, IDLE | BAND_ERROR | VECTOR_ERROR);
    write_ok(STATUS, BAND_ERROR);
    read_expect(STATUS, IDLE | VECTOR_ERROR);
    write_ok(STATUS, VECTOR_ERROR);
    read_expect(STATUS, IDLE);

    // offer a band word during a job, before any credit can exist
    $display("protocol: band word with no credit during a job");
    load_case("p_short");
    band_mode = SEND_FIXED;
    band_delay = 6;
    rewind();
    latency_mode = LATENCY_FIXED;
    latency_reference = -1;
    vector_hold = 1;
    configure_job(0);
    wait_status(ACTIVE | QUEUED, ACTIVE, "job 0 active");
    tick(16);
    @(negedge clk);
    band_force_valid = 1;
    @(negedge clk);
    band_force_valid = 0;
    tick(2);
    read_expect(STATUS, ACTIVE | BAND_ERROR);
    vector_hold = 0;
    run_jobs(1);
    finish_jobs("protocol", BAND_ERROR);
    write_ok(STATUS, BAND_ERROR);
    read_expect(STATUS, IDLE);

    // Clear each error flag while a new error arrives near the write. An error
    // two or more cycles before the request is cleared, and one two or more
    // cycles after it is kept. Nearer errors are printed and not judged,
    // because the interface does not say in which pin cycle the clear acts.
    $display("protocol: error flags cleared against new errors");
    clear_sweep(BAND_ERROR);
    @(negedge clk);
    bist_mode = 1;
    tick(2);
    clear_sweep(VECTOR_ERROR);
    @(negedge clk);
    bist_mode = 0;
    tick(2);
    read_expect(STATUS, IDLE);
  endtask

  // Offer a word that sets one error flag: a band word with no credit, or a
  // vector word on a credit while the memory test runs
  task automatic offer_error(input logic [31:0] flag, input bit offer);
    band_force_valid = offer && flag == BAND_ERROR;
    vec_force_valid = offer && flag == VECTOR_ERROR;
    if (vec_force_valid)
      vector_credits--;
  endtask

  task automatic clear_sweep(input logic [31:0] flag);
    logic [31:0] status;
    string kept;
    kept = "";
    for (int offset = -3; offset <= 3; offset++) begin
      @(negedge clk);
      offer_error(flag, 1);
      @(negedge clk);
      offer_error(flag, 0);
      tick(4);
      read_register(STATUS, status);
      if ((status & flag) == 0)
        fail($sformatf("protocol: STATUS %h after an error, flag %h not set", status, flag));

      // write the clear with the error offset cycles from its request
      for (int step = -3; step <= 3; step++) begin
        offer_error(flag, step == offset);
        cfg_valid = step == 0;
        cfg_write = step == 0;
        cfg_addr = STATUS;
        cfg_wdata = flag;
        @(negedge clk);
      end
      offer_error(flag, 0);
      cfg_valid = 0;
      cfg_write = 0;
      tick(4);
      if (cfg_last_error)
        fail("protocol: STATUS write refused");
      read_register(STATUS, status);
      kept = {kept, $sformatf(" %0d:%0d", offset, (status & flag) != 0)};
      if (offset <= -2 && (status & flag) != 0)
        fail($sformatf("protocol: flag %h kept after an error %0d cycles before the clear", flag, -offset));
      if (offset >= 2 && (status & flag) == 0)
        fail($sformatf("protocol: flag %h lost to a clear %0d cycles before the error", flag, offset));
    end
    $display("protocol: flag %h kept, by error cycle from the write request:%s", flag, kept);
    write_ok(STATUS, flag);
    read_expect(STATUS, IDLE);
  endtask

  // sequence
  initial begin
    rst_n = 0;
    band_send_valid = 0;
    band_send_data = 0;
    band_force_valid = 0;
    vec_send_valid = 0;
    vec_send_data = 0;
    vec_force_valid = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    bist_mode = 0;
    bist_read = 0;
    bist_write = 0;
    bist_addr = 0;
    bist_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    errors = 0;
    finished = 0;
    reset_seen = 0;
    reset_before = 0;
    band_mode = SEND_FIXED;
    band_delay = 6;
    band_limit = 8;
    band_outstanding = 0;
    vector_credits = 0;
    vector_returned = 0;
    vector_gap = 1;
    vector_throttle_from = 1 << 30;
    vector_throttle_to = 1 << 30;
    vector_hold = 0;
    vector_spend = 0;
    latency_mode = LATENCY_FREE;
    latency_reference = -1;
    latency_shift = 0;
    band_lookahead = 8;
    credit_holds_checked = 1;
    credit_timing_checked = 1;
    credit_result_reference = -1;
    group_start_cycle = -1000;
    beat_cycle = -1000;
    cfg_pending = 0;
    cfg_responses = 0;
    cfg_last_rdata = 0;
    cfg_last_error = 0;
    quiet_age = 0;
    busy_age = 0;
    bist_fail_allowed = 0;
    job_count = 0;
    job_band_end[0] = 0;
    job_vector_end[0] = 0;
    job_result_end[0] = 0;
    rewind();
    cycle_limit = 60000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "workload" || test_name == "senders")
      cycle_limit = 100000;
    $display("bench: test %s, clock period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": test_workload();
      "d5": test_case("p_d5");
      "special": test_special();
      "backtoback": test_backtoback();
      "lastcol": test_case("p_lastcol");
      "reset": test_reset();
      "config": test_config();
      "senders": test_senders();
      "bist": test_bist();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    tick(4);
    finish_run();
  end

endmodule
