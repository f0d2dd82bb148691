// Source-vector window

module spmv_vector_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             vec_valid,
  input  logic [63:0]      vec_data,
  output logic             vec_credit,
  input  logic [7:0]       read_enable,
  input  logic [7:0][6:0]  read_address,
  output logic [7:0][63:0] read_data,
  input  logic [10:0]      retire_base,
  input  logic [10:0]      retire_groups,
  output logic             written,
  output logic             drained,
  output logic             error,
  input  logic             bist_mode,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [6:0]       bist_addr,
  input  logic [63:0]      bist_wdata
);

  // Port registers
  logic        valid_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= vec_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= vec_data;
  end

  // Accept a word against an outstanding credit, discard it during the memory test
  logic [10:0] outstanding;
  logic        credited;
  logic        accept;
  logic        discard;

  assign credited = valid_q && (outstanding != 11'd0);
  assign accept = credited && !bist_mode;
  assign discard = credited && bist_mode;
  assign error = valid_q && ((outstanding == 11'd0) || bist_mode);
  assign written = accept;

  // Slot pointers, modulo twice the window so that a full window differs from an empty one
  logic [10:0] arrived;
  logic [10:0] retired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 11'd0;
    end else begin
      arrived <= arrived + {10'd0, accept};
    end
  end

  logic empty;

  assign empty = arrived == retired;

  // Retire words below the oldest group still in flight
  logic [10:0] retire_limit;
  logic        retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_limit <= 11'd0;
    end else begin
      retire_limit <= retire_base + retire_groups;
    end
  end

  assign retire = retire_limit != retired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 11'd0;
    end else begin
      retired <= retired + {10'd0, retire};
    end
  end

  // Return credits one per cycle, the whole window after reset. A credit
  // counts as outstanding from the cycle after it is on the pin, because a
  // word on the pin in the same cycle was sent before the sender saw it.
  logic [10:0] pending;
  logic        credit;
  logic        credit_sent;

  assign credit = pending != 11'd0;
  assign drained = empty && !credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 11'd1024;
      outstanding <= 11'd0;
      vec_credit <= 1'b0;
      credit_sent <= 1'b0;
    end else begin
      pending <= pending + {10'd0, retire} + {10'd0, discard} - {10'd0, credit};
      outstanding <= outstanding + {10'd0, credit_sent} - {10'd0, credited};
      vec_credit <= credit;
      credit_sent <= vec_credit;
    end
  end

  // Banks, word k in bank k mod 8
  logic [7:0] write_enable;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_enable[b] = accept && (arrived[2:0] == 3'(b));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_1r1w_128x64 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .ren        (read_enable[b]),
      .raddr      (read_address[b]),
      .rdata      (read_data[b]),
      .wen        (write_enable[b]),
      .waddr      (arrived[9:3]),
      .wdata      (data_q),
      .bist_mode  (bist_mode),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  // No live slot is overwritten, and nothing retires before it arrives
  logic [10:0] occupied;

  assign occupied = arrived - retired;

`ifndef SYNTHESIS
  // Check from the first reset on, since the state before it is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking && accept) begin
      assert (occupied < 11'd1024);
    end
    if (rst_n && checking && retire) begin
      assert (!empty);
    end
  end
`endif

endmodule
