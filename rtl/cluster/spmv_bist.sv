// Memory test controller
module spmv_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [71:0] fail_in,
  output logic        running,
  output logic        done,
  output logic        failed,
  output logic [71:0] result,
  output logic        bist_mode,
  output logic        bist_read,
  output logic        bist_write,
  output logic [6:0]  bist_addr,
  output logic        bist_data
);

  // Cycles from the last read until the fail bits are taken: three request stages, the
  // partition's eight-cycle compare and three return stages need 14, the rest is margin.
  localparam int SETTLE_CYCLES = 16;

  logic       marching;
  logic       settling;
  logic [2:0] element;
  logic [6:0] address;
  logic       second_op;
  logic [3:0] settle_count;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       step;
  logic       turn;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // Element e writes e[0] and reads the opposite value.
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 7'd0 : address == 7'd127;
  assign step = !two_ops || second_op;
  assign turn = last_address && (element == 3'd2 || element == 3'd4);

  // drive the memories
  assign running = marching || settling;
  assign bist_mode = running;
  assign bist_write = marching && (element == 3'd0 || second_op);
  assign bist_read = marching && !(element == 3'd0 || second_op);
  assign bist_addr = address;
  assign bist_data = bist_write ? element[0] : !element[0];

  // walk the elements
  // A finished test leaves the address at 0 and the second operation clear, so a start
  // only rewinds the element.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marching <= 1'b0;
      settling <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      settle_count <= 4'd0;
    end else if (start) begin
      marching <= 1'b1;
      element <= 3'd0;
    end else if (marching) begin
      second_op <= !step;

      // keep the address where the direction turns
      if (step && !turn) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end

      // move to the next element, or wait for the last compares
      if (step && last_address) begin
        element <= element + 3'd1;
        marching <= element != 3'd5;
        settling <= element == 3'd5;
      end
    end else if (settling) begin
      settle_count <= settle_count + 4'd1;
      if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
        settling <= 1'b0;
        settle_count <= 4'd0;
      end
    end
  end

  // report the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      failed <= 1'b0;
      result <= 72'd0;
    end else if (start) begin
      done <= 1'b0;
      failed <= 1'b0;
      result <= 72'd0;
    end else if (settling && settle_count == 4'(SETTLE_CYCLES - 1)) begin
      done <= 1'b1;
      failed <= |fail_in;
      result <= fail_in;
    end
  end

endmodule
