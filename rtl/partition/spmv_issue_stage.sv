// Issue stage

module spmv_issue_stage (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             replay_code,
  input  logic                   active_select,
  input  logic [1:0][15:0]       set_groups,
  input  logic [1:0][16:0]       set_final_group,
  input  logic [1:0][5:0]        set_count,
  input  logic [1:0][31:0][11:0] set_offsets,
  input  logic [1:0][16:0]       set_words,
  input  logic                   word_ready,
  output logic                   freeze,
  output logic                   issue,
  output logic                   issue_last,
  output logic [10:0]            retire_base,
  output logic [10:0]            retire_groups,
  output logic [7:0]             read_enable,
  output logic [7:0][6:0]        read_address,
  output logic                   lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [1:0]             lane_shift,
  output logic [2:0]             lane_bank
);

  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;
  localparam logic [1:0] GRANT = 2'd3;

  // Positions of the active job
  logic [31:0][11:0] offsets;
  logic [16:0]       words;

  assign offsets = set_offsets[active_select];
  assign words = set_words[active_select];

  logic        load;
  logic        step;
  logic [4:0]  lookup_index;
  logic        has_word;
  logic        first_diagonal;
  logic        last_diagonal;
  logic        last_word;
  logic [1:0]  shift;
  logic [16:0] slot;
  logic [10:0] base;

  spmv_schedule_ring #(
    .ROUND_UP (1'b0)
  ) u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .step           (step),
    .groups         (set_groups[active_select]),
    .final_group    (set_final_group[active_select]),
    .count          (set_count[active_select]),
    .first_offset   (offsets[0]),
    .addend         (base[9:0]),
    .load_word      ({7'd0, base[9:0]}),
    .lookup_index   (lookup_index),
    .lookup_offset  (offsets[lookup_index]),
    .has_word       (has_word),
    .first_diagonal (first_diagonal),
    .last_diagonal  (last_diagonal),
    .last_word      (last_word),
    .shift          (shift),
    .word           (slot)
  );

  // Replay the credit stage, and hold a whole rotation when a band word is late
  logic [1:0] freeze_count;
  logic       frozen;
  logic       replay_step;
  logic       missing;

  assign frozen = freeze_count != 2'd0;
  assign replay_step = !frozen && ((replay_code == SKIP) || (replay_code == GRANT));
  assign missing = replay_step && has_word && !word_ready;
  assign issue = replay_step && has_word && word_ready;
  assign freeze = missing || frozen;
  assign step = replay_step && !missing;
  assign load = !frozen && (replay_code == START);
  assign issue_last = issue && last_word;

  // Count finished row groups of the job for the retire limit, which the
  // window compares modulo 2,048
  logic [10:0] finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_count <= 2'd0;
      finished <= 11'd0;
      base <= 11'd0;
    end else begin
      if (missing) begin
        freeze_count <= 2'd3;
      end else if (frozen) begin
        freeze_count <= freeze_count - 2'd1;
      end
      if (issue_last) begin
        finished <= 11'd0;
        base <= base + words[10:0];
      end else if (issue && last_diagonal) begin
        finished <= finished + 11'd1;
      end
    end
  end

  assign retire_base = base;
  assign retire_groups = finished;

`ifndef SYNTHESIS
  // Check from the first reset on, since the state before it is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Issue replays exactly the positions that were granted
  always_ff @(posedge clk) begin
    if (rst_n && checking && replay_step) begin
      assert (has_word == (replay_code == GRANT));
    end
  end
`endif

  // Address the two banks of the position's words
  logic [2:0] bank_low;
  logic [2:0] bank_high;
  logic [6:0] address_low;
  logic [6:0] address_high;
  logic       need_high;

  assign bank_low = slot[2:0];
  assign bank_high = bank_low + 3'd1;
  assign address_low = slot[9:3];
  assign address_high = address_low + {6'd0, bank_low == 3'd7};
  assign need_high = shift != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 8'd0;
      lane_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        read_enable[b] <= issue && ((bank_low == 3'(b)) || (need_high && (bank_high == 3'(b))));
      end
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_address[b] <= (bank_low == 3'(b)) ? address_low : address_high;
    end
    lane_first <= first_diagonal;
    lane_last <= last_diagonal;
    lane_shift <= shift;
    lane_bank <= bank_low;
  end

endmodule
