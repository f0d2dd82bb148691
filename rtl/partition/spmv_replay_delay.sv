// Credit to issue replay delay

module spmv_replay_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  input  logic [7:0] lookahead,
  input  logic [1:0] event_code,
  output logic [1:0] replay_code
);

  localparam logic [1:0] WAIT = 2'd0;

  // Shift the decisions toward the issue end, entering each at the look-ahead
  // distance. Entries beyond the distance only ever hold wait codes, so a new
  // distance, written while no job runs, replays nothing stale.
  logic [127:0][1:0] line;
  logic [6:0]        entry;

  assign entry = 7'(lookahead - 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= {128{WAIT}};
    end else if (advance) begin
      for (int i = 0; i < 128; i++) begin
        if (entry == 7'(i)) begin
          line[i] <= event_code;
        end else if (i == 127) begin
          line[i] <= WAIT;
        end else begin
          line[i] <= line[i + 1];
        end
      end
    end
  end

  assign replay_code = line[0];


endmodule
