// APB slave, pclk side
module spmv_apb_pclk (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        reset_flag,
  output logic        reset_flag_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;

  logic acknowledge_seen;
  logic reset_seen;
  logic present;
  logic access;
  logic id_access;
  logic launch;

  // synchronize the clk side's handshake
  // The acknowledge resets high, so the first access after presetn waits until the clk
  // side has dropped the acknowledge of an access that was in flight.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_reset_flag_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (reset_flag),
    .q     (reset_seen)
  );

  // decode the access phase
  assign present = psel && penable;
  assign access = present && !pready;
  assign id_access = paddr[11:2] == 10'd0;
  assign launch = access && !id_access && !request && !reset_seen && !acknowledge_seen;

  // hold the request fields while the request is high
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_addr <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // acknowledge a clk reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reset_flag_ack <= 1'b0;
    end else begin
      reset_flag_ack <= reset_seen;
    end
  end

  // serve the access
  // An access waits in its access phase until the acknowledge of the previous one is seen
  // low. A transfer that the master drops without pready (its own reset) is withdrawn, so
  // that its response never completes the next transfer.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      if (request) begin
        if (!present) begin
          request <= 1'b0;
        end else if (reset_seen) begin
          request <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= 32'd0;
        end else if (acknowledge_seen) begin
          request <= 1'b0;
          pready <= 1'b1;
          pslverr <= response_error;
          prdata <= response_rdata;
        end
      end else if (access) begin
        if (id_access) begin
          pready <= 1'b1;
          pslverr <= pwrite;
          prdata <= pwrite ? 32'd0 : ID_VALUE;
        end else if (reset_seen) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= 32'd0;
        end else if (launch) begin
          request <= 1'b1;
        end
      end
    end
  end

endmodule
