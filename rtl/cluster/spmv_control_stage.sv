// Register and memory test request stage
module spmv_control_stage #(
  parameter int VALID_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] cfg_valid_in,
  input  logic                   cfg_write_in,
  input  logic [5:0]             cfg_addr_in,
  input  logic [31:0]            cfg_wdata_in,
  input  logic                   bist_mode_in,
  input  logic                   bist_read_in,
  input  logic                   bist_write_in,
  input  logic [6:0]             bist_addr_in,
  input  logic                   bist_data_in,
  output logic [VALID_WIDTH-1:0] cfg_valid_out,
  output logic                   cfg_write_out,
  output logic [5:0]             cfg_addr_out,
  output logic [31:0]            cfg_wdata_out,
  output logic                   bist_mode_out,
  output logic                   bist_read_out,
  output logic                   bist_write_out,
  output logic [6:0]             bist_addr_out,
  output logic                   bist_data_out
);

  // request strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_out <= '0;
      bist_mode_out <= 1'b0;
      bist_read_out <= 1'b0;
      bist_write_out <= 1'b0;
    end else begin
      cfg_valid_out <= cfg_valid_in;
      bist_mode_out <= bist_mode_in;
      bist_read_out <= bist_read_in;
      bist_write_out <= bist_write_in;
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    cfg_write_out <= cfg_write_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
    bist_addr_out <= bist_addr_in;
    bist_data_out <= bist_data_in;
  end

endmodule
