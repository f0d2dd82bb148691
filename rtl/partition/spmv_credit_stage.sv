// Band credit stage

module spmv_credit_stage (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   offer_valid,
  input  logic                   offer_select,
  output logic                   take,
  input  logic [1:0][15:0]       set_groups,
  input  logic [1:0][16:0]       set_final_group,
  input  logic [1:0][5:0]        set_count,
  input  logic [1:0][31:0][11:0] set_offsets,
  input  logic [1:0][16:0]       set_words,
  input  logic [1:0][16:0]       set_first_need,
  input  logic                   freeze,
  input  logic                   memory_test,
  input  logic                   band_accept,
  input  logic [7:0]             band_limit,
  input  logic                   band_limit_written,
  input  logic                   written,
  output logic                   grant,
  output logic [1:0]             event_code
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;
  localparam logic [1:0] GRANT = 2'd3;

  // Job being walked. An offered job is claimed a cycle before its positions
  // are loaded, so that the set select always comes from a register.
  logic busy;
  logic claimed;
  logic select;

  logic [31:0][11:0] offsets;

  assign offsets = set_offsets[select];

  // Positions of the job
  logic        load;
  logic        step;
  logic [4:0]  lookup_index;
  logic        has_word;
  logic        last_word;
  logic [16:0] word;

  spmv_schedule_ring #(
    .ROUND_UP (1'b1)
  ) u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .step           (step),
    .groups         (set_groups[select]),
    .final_group    (set_final_group[select]),
    .count          (set_count[select]),
    .first_offset   (offsets[0]),
    .addend         (10'd0),
    .load_word      (set_first_need[select]),
    .lookup_index   (lookup_index),
    .lookup_offset  (offsets[lookup_index]),
    .has_word       (has_word),
    .first_diagonal (),
    .last_diagonal  (),
    .last_word      (last_word),
    .shift          (),
    .word           (word)
  );

  // Words of the job in the window
  logic [17:0] arrived;

  // Room for credits at the pins: band_limit less the credits sent whose
  // words have not been seen. A word on the pins in this cycle or the next is
  // not seen yet, so the room is short by up to two credits while words are
  // on the wire, and a limit of T + 2 keeps one credit a cycle. The room is
  // loaded from band_limit after reset and after a write, which is refused
  // while a credit can be out.
  logic signed [8:0] room;
  logic              room_free;

  logic signed [8:0] room_kept;
  logic signed [8:0] room_left;

  assign room_kept = room + {8'd0, band_accept};
  assign room_left = room_kept - 9'sd1;
  assign room_free = band_accept ? (room >= 9'sd0) : (room > 9'sd0);

  // Grant when the vector words are in and a credit is free. The job's first
  // position waits for every word of its first four row groups, which the
  // ring loads as that position's word.
  logic [1:0] hold_count;
  logic       holding;
  logic       walk;
  logic       ready;
  logic       hold_start;
  logic       finish;

  assign holding = hold_count != 2'd0;
  assign walk = busy && !freeze && !holding;
  assign ready = (arrived > {1'b0, word}) && room_free && !memory_test;
  assign grant = walk && has_word && ready;
  assign hold_start = walk && has_word && !ready;
  assign step = walk && !hold_start;
  assign finish = grant && last_word;
  assign take = !busy && !claimed && offer_valid;
  assign load = claimed && !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      claimed <= 1'b0;
      hold_count <= 2'd0;
      room <= 9'sd0;
    end else begin
      if (load) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      claimed <= take || (claimed && !load);
      if (hold_start) begin
        hold_count <= 2'd3;
      end else if (holding && !freeze) begin
        hold_count <= hold_count - 2'd1;
      end
      if (band_limit_written) begin
        room <= {1'b0, band_limit};
      end else begin
        room <= grant ? room_left : room_kept;
      end
    end
  end

  // Count refill words from the job's first one. A word counts a cycle after
  // its write, and the job's words are taken off a cycle after its last
  // grant, which is before the next job's first position can be tried. The
  // step is registered so that the count is a plain two-input add.
  logic [17:0] less_words;
  logic [17:0] less_words_one;
  logic [17:0] arrived_step;

  always_ff @(posedge clk) begin
    if (take) begin
      select <= offer_select;
    end
    if (load) begin
      less_words <= 18'd0 - {1'b0, set_words[select]};
      less_words_one <= 18'd1 - {1'b0, set_words[select]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_step <= 18'd0;
      arrived <= 18'd0;
    end else begin
      if (finish) begin
        arrived_step <= written ? less_words_one : less_words;
      end else begin
        arrived_step <= {17'd0, written};
      end
      arrived <= arrived + arrived_step;
    end
  end

  // Record every decision for the issue stage, which waits alike on a hold
  // and while no job is walked
  always_comb begin
    if (load) begin
      event_code = START;
    end else if (grant) begin
      event_code = GRANT;
    end else if (step) begin
      event_code = SKIP;
    end else begin
      event_code = WAIT;
    end
  end

endmodule
