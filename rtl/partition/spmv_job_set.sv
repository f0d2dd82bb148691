// Job register set

module spmv_job_set (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              push,
  input  logic              clear,
  input  logic              free,
  input  logic              write_groups,
  input  logic [15:0]       write_data,
  output logic [15:0]       groups,
  output logic [5:0]        count,
  output logic [11:0]       last_offset,
  output logic [31:0][11:0] offsets,
  output logic [16:0]       final_group,
  output logic [16:0]       words,
  output logic [16:0]       first_need
);

  // Offset table, one gated entry per push position
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (count == 6'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data[11:0];
    end

    assign offsets[i] = entry;
  end

  // Column span of the table in vector words
  logic [9:0] first_word;
  logic [9:0] span;
  logic [9:0] next_span;

  assign first_word = (count == 6'd0) ? write_data[11:2] : offsets[0][11:2];
  assign next_span = write_data[11:2] + {9'd0, write_data[1:0] != 2'd0} - first_word;

  // Table length, last offset and span
  logic table_clk;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (push || clear || free || !rst_n),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n || clear || free) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge table_clk) begin
    last_offset <= write_data[11:0];
    span <= next_span;
  end

  // Row groups
  logic groups_clk;

  clock_gate u_groups_gate (
    .clk       (clk),
    .enable    (write_groups || free || !rst_n),
    .test_mode (test_mode),
    .gated_clk (groups_clk)
  );

  always_ff @(posedge groups_clk) begin
    if (!rst_n || free) begin
      groups <= 16'd0;
    end else begin
      groups <= write_data;
    end
  end

  // Refill words of the job, and the highest word of its first four row groups
  logic [2:0] head_groups;

  assign head_groups = (groups < 16'd4) ? groups[2:0] : 3'd4;

  // Derived values follow a cycle after a write, long before a START can
  // follow. A slot holds its last row group from final_group on (G - 4, two's
  // complement).
  logic updated;
  logic derived_clk;

  always_ff @(posedge clk) begin
    updated <= push || clear || free || write_groups || !rst_n;
  end

  clock_gate u_derived_gate (
    .clk       (clk),
    .enable    (updated),
    .test_mode (test_mode),
    .gated_clk (derived_clk)
  );

  always_ff @(posedge derived_clk) begin
    final_group <= {1'b0, groups} - 17'd4;
    words <= {1'b0, groups} + {7'd0, span};
    first_need <= {14'd0, head_groups} + {7'd0, span} - 17'd1;
  end

endmodule
