// Register port, job sets and status

module spmv_job_registers (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic                  cfg_error,
  output logic [31:0]           cfg_rdata,
  output logic                  sts_idle,
  input  logic                  memory_test,
  input  logic                  band_error,
  input  logic                  vec_error,
  input  logic                  band_drained,
  input  logic                  vec_drained,
  input  logic                  issue_last,
  input  logic                  credit_take,
  output logic                  offer_valid,
  output logic                  offer_select,
  output logic                  active_select,
  output logic [7:0]            band_lookahead,
  output logic [7:0]            band_limit,
  output logic                  band_limit_written,
  output logic [1:0][15:0]      set_groups,
  output logic [1:0][5:0]       set_count,
  output logic [1:0][16:0]      set_final_group,
  output logic [1:0][31:0][11:0] set_offsets,
  output logic [1:0][16:0]      set_words,
  output logic [1:0][16:0]      set_first_need
);

  // Request registers
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  // Hold the request until the next one, for the write a cycle later
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Register indices
  localparam logic [5:0] STATUS = 6'd0;
  localparam logic [5:0] NEXT_GROUPS = 6'd2;
  localparam logic [5:0] NEXT_PUSH = 6'd3;
  localparam logic [5:0] NEXT_CLEAR = 6'd4;
  localparam logic [5:0] NEXT_COUNT = 6'd5;
  localparam logic [5:0] START = 6'd6;
  localparam logic [5:0] BAND_LOOKAHEAD = 6'd7;
  localparam logic [5:0] BAND_LIMIT = 6'd8;
  localparam logic [5:0] ACTIVE_GROUPS = 6'd9;
  localparam logic [5:0] ACTIVE_COUNT = 6'd10;

  logic is_offset;

  assign is_offset = request_addr[5];

  // Job state
  logic       active;
  logic       queued;
  logic       next_select;
  logic [1:0] taken;

  // Next set as seen by the register port
  logic [1:0][11:0]   set_last;
  logic [31:0][11:0]  next_offsets;
  logic [15:0]        next_groups;
  logic [5:0]         next_count;
  logic signed [11:0] next_last;
  logic [11:0]        next_entry;

  assign next_groups = set_groups[next_select];
  assign next_count = set_count[next_select];
  assign next_last = set_last[next_select];
  assign next_offsets = set_offsets[next_select];
  assign next_entry = next_offsets[request_addr[4:0]];

  // Check a pushed offset
  logic signed [11:0] push_value;
  logic               push_refused;

  assign push_value = request_data[11:0];
  assign push_refused = (next_count == 6'd32) || (push_value < -12'sd2000) || (push_value > 12'sd2000)
                        || ((next_count != 6'd0) && (push_value <= next_last));

  // Refuse accesses
  logic refused;
  logic start_refused;
  logic lookahead_bad;
  logic limit_bad;

  assign start_refused = queued || memory_test || (next_count < 6'd5) || (next_groups == 16'd0);
  assign lookahead_bad = (request_data < 32'd4) || (request_data > 32'd128);
  assign limit_bad = (request_data < 32'd1) || (request_data > 32'd128);

  always_comb begin
    refused = 1'b0;
    if (is_offset) begin
      refused = request_write;
    end else begin
      case (request_addr)
        STATUS: refused = 1'b0;
        NEXT_GROUPS: refused = request_write && queued;
        NEXT_PUSH: refused = request_write && (queued || push_refused);
        NEXT_CLEAR: refused = request_write && queued;
        NEXT_COUNT: refused = request_write;
        START: refused = request_write && start_refused;
        BAND_LOOKAHEAD: refused = request_write && (active || queued || lookahead_bad);
        BAND_LIMIT: refused = request_write && (active || queued || limit_bad);
        ACTIVE_GROUPS: refused = request_write;
        ACTIVE_COUNT: refused = request_write;
        default: refused = 1'b1;
      endcase
    end
  end

  // Accepted writes take effect a cycle after the check, which is before the
  // next request can be checked
  logic write_ok;
  logic push;
  logic clear;
  logic write_groups;
  logic start;
  logic status_write;
  logic lookahead_write;
  logic limit_write;

  assign write_ok = request && request_write && !refused && !is_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      clear <= 1'b0;
      write_groups <= 1'b0;
      start <= 1'b0;
      status_write <= 1'b0;
      lookahead_write <= 1'b0;
      limit_write <= 1'b0;
    end else begin
      push <= write_ok && (request_addr == NEXT_PUSH);
      clear <= write_ok && (request_addr == NEXT_CLEAR);
      write_groups <= write_ok && (request_addr == NEXT_GROUPS);
      start <= write_ok && (request_addr == START) && request_data[0];
      status_write <= write_ok && (request_addr == STATUS);
      lookahead_write <= write_ok && (request_addr == BAND_LOOKAHEAD);
      limit_write <= write_ok && (request_addr == BAND_LIMIT);
    end
  end

  // Queue a job, and activate it once the active job has issued its last word
  logic activate;

  assign activate = queued && (!active || issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      queued <= 1'b0;
      active_select <= 1'b0;
      next_select <= 1'b1;
    end else begin
      if (activate) begin
        active <= 1'b1;
        active_select <= next_select;
        next_select <= active_select;
      end else if (issue_last) begin
        active <= 1'b0;
      end
      queued <= start || (queued && !activate);
    end
  end

  // Offer the credit stage the oldest job it has not walked yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (credit_take && (offer_select == 1'(s))) begin
          taken[s] <= 1'b1;
        end else if (activate && (active_select == 1'(s))) begin
          taken[s] <= 1'b0;
        end
      end
    end
  end

  // The offer is registered. It lags a take by a cycle, which is harmless
  // because the credit stage has then claimed the job and takes no other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_select <= 1'b0;
    end else if (active && !taken[active_select]) begin
      offer_valid <= 1'b1;
      offer_select <= active_select;
    end else begin
      offer_valid <= queued && !taken[next_select];
      offer_select <= next_select;
    end
  end

  // Two register sets
  for (genvar s = 0; s < 2; s++) begin : g_set
    spmv_job_set u_set (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .push         (push && (next_select == 1'(s))),
      .clear        (clear && (next_select == 1'(s))),
      .free         (activate && (active_select == 1'(s))),
      .write_groups (write_groups && (next_select == 1'(s))),
      .write_data   (request_data[15:0]),
      .groups       (set_groups[s]),
      .count        (set_count[s]),
      .final_group  (set_final_group[s]),
      .last_offset  (set_last[s]),
      .offsets      (set_offsets[s]),
      .words        (set_words[s]),
      .first_need   (set_first_need[s])
    );
  end

  // Band credit settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_lookahead <= 8'd8;
      band_limit <= 8'd8;
      band_limit_written <= 1'b1;
    end else begin
      band_limit_written <= limit_write;
      if (lookahead_write) begin
        band_lookahead <= request_data[7:0];
      end
      if (limit_write) begin
        band_limit <= request_data[7:0];
      end
    end
  end

  // Status
  logic band_error_flag;
  logic vec_error_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_error_flag <= 1'b0;
      vec_error_flag <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      band_error_flag <= band_error || (band_error_flag && !(status_write && request_data[3]));
      vec_error_flag <= vec_error || (vec_error_flag && !(status_write && request_data[4]));
      sts_idle <= !active && !queued && band_drained && vec_drained;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_offset) begin
      if ({1'b0, request_addr[4:0]} < next_count) begin
        read_value = {{20{next_entry[11]}}, next_entry};
      end
    end else begin
      case (request_addr)
        STATUS: read_value = {27'd0, vec_error_flag, band_error_flag, sts_idle, queued, active};
        NEXT_GROUPS: read_value = {16'd0, next_groups};
        NEXT_COUNT: read_value = {26'd0, next_count};
        BAND_LOOKAHEAD: read_value = {24'd0, band_lookahead};
        BAND_LIMIT: read_value = {24'd0, band_limit};
        ACTIVE_GROUPS: read_value = active ? {16'd0, set_groups[active_select]} : 32'd0;
        ACTIVE_COUNT: read_value = active ? {26'd0, set_count[active_select]} : 32'd0;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Respond two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done <= request;
      cfg_error <= request && refused;
      cfg_rdata <= (request && !request_write && !refused) ? read_value : 32'd0;
    end
  end

endmodule
