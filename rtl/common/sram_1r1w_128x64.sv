// 128 x 64 two-port memory

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // Select the memory test port
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign read_enable = bist_mode ? bist_read : ren;
  assign read_address = bist_mode ? bist_addr : raddr;
  assign write_enable = bist_mode ? bist_write : wen;
  assign write_address = bist_mode ? bist_addr : waddr;
  assign write_data = bist_mode ? bist_wdata : wdata;

  // Gate each port clock by its access
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // The gated clocks act as the enables, so the macro's own enables stay high
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (1'b1),
    .raddr_in  (read_address),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (1'b1),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
