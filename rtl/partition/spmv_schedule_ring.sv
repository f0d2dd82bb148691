// Schedule position ring

module spmv_schedule_ring #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,
  input  logic [15:0] groups,
  input  logic [16:0] final_group,
  input  logic [5:0]  count,
  input  logic [11:0] first_offset,
  input  logic [9:0]  addend,
  input  logic [16:0] load_word,
  output logic [4:0]  lookup_index,
  input  logic [11:0] lookup_offset,
  output logic        has_word,
  output logic        first_diagonal,
  output logic        last_diagonal,
  output logic        last_word,
  output logic [1:0]  shift,
  output logic [16:0] word
);

  // The four slots circulate once a rotation. Entry 3 takes the head's
  // advanced position, and the word of a position is derived over the three
  // moves to the head (entry 0): table look-up, word distance, word. The
  // job's first position takes load_word instead until it is stepped.
  logic [3:0][5:0]  diagonal;
  logic [3:0][15:0] group;
  logic [3:0]       done;
  logic [3:0]       opening;

  logic [2:0]       diagonal_last;
  logic [2:0]       group_last;
  logic [2:0][1:0]  column;
  logic [11:0]      offset;
  logic [1:0][16:0] group_base;
  logic [9:0]       delta;
  logic             carry;
  logic [16:0]      head_word;
  logic [15:0]      head_next_group;

  // Head outputs
  assign has_word = !done[0] && !diagonal[0][5];
  assign first_diagonal = diagonal[0] == 6'd0;
  assign last_diagonal = diagonal_last[0];
  assign last_word = has_word && diagonal_last[0] && group_last[0] && done[1] && done[2] && done[3];
  assign shift = column[0];
  assign word = head_word;

  // Advance the head position
  logic [5:0]  next_diagonal;
  logic [15:0] next_group;
  logic        next_done;

  always_comb begin
    next_diagonal = diagonal[0];
    next_group = group[0];
    next_done = done[0];
    if (step && !done[0]) begin
      if (diagonal[0][5]) begin
        next_diagonal = diagonal[0] + 6'd1;
      end else if (diagonal_last[0]) begin
        next_diagonal = 6'd0;
        next_group = head_next_group;
        next_done = group_last[0];
      end else begin
        next_diagonal = diagonal[0] + 6'd1;
      end
    end
  end

  // Look up the offset of the entering slot
  assign lookup_index = diagonal[3][4:0];

  logic [5:0] final_diagonal;

  assign final_diagonal = count - 6'd1;

  // Word distance of the offset from the first one, and the round up of the
  // highest word when the column is not a multiple of four
  logic [9:0] offset_delta;
  logic       offset_carry;

  assign offset_delta = offset[11:2] - first_offset[11:2];
  assign offset_carry = ROUND_UP && (offset[1:0] != 2'd0);

  // Add the round up as a carry into a spare low bit, to keep a two-input adder
  logic [17:0] word_sum;

  assign word_sum = {group_base[0], carry} + {7'd0, delta, carry};

  // Rotate the ring
  always_ff @(posedge clk) begin
    if (load) begin
      for (int s = 0; s < 4; s++) begin
        diagonal[s] <= 6'd0 - 6'(s);
        group[s] <= 16'(s);
        opening[s] <= s == 0;
      end
      diagonal_last <= 3'b000;
      group_last <= {3{groups <= 16'd4}};
      column <= {3{first_offset[1:0]}};
      offset <= first_offset;
      group_base <= {2{17'(addend)}};
      delta <= 10'd0;
      carry <= 1'b0;
      head_word <= load_word;
      head_next_group <= 16'd4;
    end else begin
      diagonal <= {next_diagonal, diagonal[3:1]};
      group <= {next_group, group[3:1]};
      opening <= {opening[0] && !step, opening[3:1]};
      diagonal_last <= {diagonal[3] == final_diagonal, diagonal_last[2:1]};
      group_last <= {final_group[16] || ({1'b0, group[3]} >= final_group), group_last[2:1]};
      column <= {lookup_offset[1:0], column[2:1]};
      offset <= lookup_offset;
      group_base <= {{1'b0, group[3]} + {7'd0, addend}, group_base[1]};
      delta <= offset_delta;
      carry <= offset_carry;
      head_word <= opening[1] ? load_word : word_sum[17:1];
      head_next_group <= group[1] + 16'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 4'b1111;
    end else if (load) begin
      for (int s = 0; s < 4; s++) begin
        done[s] <= groups <= 16'(s);
      end
    end else begin
      done <= {next_done, done[3:1]};
    end
  end

endmodule
