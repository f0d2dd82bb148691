// Offset alignment crossbar

module spmv_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic [1:0]       issue_shift,
  input  logic [2:0]       issue_bank,
  input  logic [7:0][63:0] bank_data,
  input  logic [63:0]      coef_data,
  output logic             lane_valid,
  output logic             lane_first,
  output logic             lane_last,
  output logic [63:0]      lane_coef,
  output logic [63:0]      lane_value
);

  // Follow the reads to their data, with the two banks one-hot to keep the
  // select fanout off the data path
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [1:0] read_shift;
  logic [7:0] read_low;
  logic [7:0] read_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= issue_first;
    read_last <= issue_last;
    read_shift <= issue_shift;
    for (int b = 0; b < 8; b++) begin
      read_low[b] <= issue_bank == 3'(b);
      read_high[b] <= issue_bank == 3'(b - 1);
    end
  end

  // Stage 1: pick the two banks' words
  logic [63:0] bank_low;
  logic [63:0] bank_high;

  always_comb begin
    bank_low = 64'd0;
    bank_high = 64'd0;
    for (int b = 0; b < 8; b++) begin
      bank_low = bank_low | (bank_data[b] & {64{read_low[b]}});
      bank_high = bank_high | (bank_data[b] & {64{read_high[b]}});
    end
  end

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [1:0]  select_shift;
  logic [63:0] select_low;
  logic [63:0] select_high;
  logic [63:0] select_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= read_first;
    select_last <= read_last;
    select_shift <= read_shift;
    select_low <= bank_low;
    select_high <= bank_high;
    select_coef <= coef_data;
  end

  // Stage 2: align four values at the column offset
  logic [127:0] pair;

  assign pair = {select_high, select_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= select_first;
    lane_last <= select_last;
    lane_coef <= select_coef;
    lane_value <= pair[16 * select_shift +: 64];
  end

endmodule
