// Band input and staging memory

module spmv_band_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        band_valid,
  input  logic [63:0] band_data,
  output logic        band_credit,
  input  logic        grant,
  input  logic        issue,
  output logic        word_ready,
  output logic        accept,
  output logic        drained,
  output logic        error,
  output logic [63:0] coef,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // Port registers
  logic        valid_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      band_credit <= 1'b0;
    end else begin
      valid_q <= band_valid;
      band_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= band_data;
  end

  // Accept a word only against an outstanding credit. A credit counts once it
  // is on the pin, so that a word sent before its credit is refused.
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic       credited;

  assign accept = valid_q && credited;
  assign error = valid_q && !credited;
  assign outstanding_next = outstanding + {7'd0, band_credit} - {7'd0, accept};
  assign drained = !credited && !band_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
      credited <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      credited <= outstanding_next != 8'd0;
    end
  end

  // Count words written and not yet issued
  logic [7:0] staged;
  logic [7:0] staged_kept;
  logic [7:0] staged_left;
  logic       waiting;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  assign staged_kept = staged + {7'd0, accept};
  assign staged_left = staged_kept - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 8'd0;
      waiting <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      staged <= issue ? staged_left : staged_kept;
      waiting <= issue ? (staged_left != 8'd0) : (staged_kept != 8'd0);
      write_pointer <= write_pointer + {6'd0, accept};
      read_pointer <= read_pointer + {6'd0, issue};
    end
  end

  // A word in the port register counts, because it is written before its read
  assign word_ready = waiting || accept;

  // Register the staging read for the issue cycle
  logic       read_enable;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer;
  end

  // Staging memory
  sram_1r1w_128x64 u_staging (
    .clk        (clk),
    .test_mode  (test_mode),
    .ren        (read_enable),
    .raddr      (read_address),
    .rdata      (coef),
    .wen        (accept),
    .waddr      (write_pointer),
    .wdata      (data_q),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

`ifndef SYNTHESIS
  // Check from the first reset on, since the state before it is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Staging is read in arrival order and never overrun
  always_ff @(posedge clk) begin
    if (rst_n && checking && issue) begin
      assert (word_ready);
    end
    if (rst_n && checking && accept) begin
      assert (staged != 8'd128);
    end
  end
`endif

endmodule
