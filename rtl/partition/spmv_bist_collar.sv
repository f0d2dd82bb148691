// Memory test collar

module spmv_bist_collar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [6:0]       bist_addr,
  input  logic             bist_data,
  output logic [8:0]       bist_fail,
  output logic             memory_test,
  output logic             memory_read,
  output logic             memory_write,
  output logic [6:0]       memory_addr,
  output logic [63:0]      memory_wdata,
  input  logic [8:0][63:0] read_data
);

  // Pin registers
  logic pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_test <= 1'b0;
      memory_read <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_test <= bist_mode;
      memory_read <= bist_read && bist_mode;
      memory_write <= bist_write && bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    memory_addr <= bist_addr;
    pattern <= bist_data;
  end

  assign memory_wdata = {64{pattern}};

  // Follow each read to its data
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= pattern;
  end

  // Compare every memory with the background of its request
  logic [8:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 9'd0;
    end else begin
      for (int m = 0; m < 9; m++) begin
        mismatch[m] <= check && (read_data[m] != {64{expected}});
      end
    end
  end

  // Hold failures until the next test starts
  logic mode_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_seen <= 1'b0;
      bist_fail <= 9'd0;
    end else begin
      mode_seen <= memory_test;
      if (memory_test && !mode_seen) begin
        bist_fail <= 9'd0;
      end else begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

endmodule
