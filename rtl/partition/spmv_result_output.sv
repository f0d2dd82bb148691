// Result output

module spmv_result_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sum_valid,
  input  logic [3:0][31:0] sum,
  output logic             res_valid,
  output logic [63:0]      res_data
);

  // Lanes 0 and 1 leave at once, lanes 2 and 3 a cycle later
  logic        second;
  logic [63:0] upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      res_valid <= sum_valid || second;
      second <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      res_data <= {sum[1], sum[0]};
      upper <= {sum[3], sum[2]};
    end else if (second) begin
      res_data <= upper;
    end
  end

  // Groups finish at least five cycles apart, so no queue is needed
  logic [3:0] recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= 4'd0;
    end else begin
      recent <= {recent[2:0], sum_valid};
    end
  end

`ifndef SYNTHESIS
  // Check from the first reset on, since the state before it is arbitrary
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking && sum_valid) begin
      assert (!second);
      assert (recent == 4'd0);
    end
  end
`endif

endmodule
