// APB register block, clk side
module spmv_apb_clk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic [9:0]   request_addr,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         reset_flag,
  input  logic         reset_flag_ack,
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_done,
  input  logic [7:0]   cfg_error,
  input  logic [255:0] cfg_rdata,
  input  logic [7:0]   sts_idle,
  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_failed,
  input  logic [71:0]  bist_result
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_CFG,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        flag_ack_seen;
  logic [5:0]  flag_hold;
  logic        armed;
  logic        accept;
  logic        withdrawn;
  logic        answer;

  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [3:0]  window;
  logic [5:0]  index;
  logic [2:0]  partition;
  logic        partition_access;
  logic        partition_refused;
  logic        bist_start_write;
  logic        local_error;
  logic [31:0] local_rdata;

  // synchronize the pclk side's handshake
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_flag_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_flag_ack),
    .q     (flag_ack_seen)
  );

  // tell the pclk side about a reset
  // The flag is set by rst_n and cleared by the pclk side's acknowledge, which is ignored
  // for the first 64 cycles after reset. An acknowledge seen later was raised from a
  // sample of the flag taken after this reset began (three pclk cycles of latency at
  // most), never from one left by an earlier reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag <= 1'b1;
      flag_hold <= 6'd0;
    end else begin
      if (!(&flag_hold)) begin
        flag_hold <= flag_hold + 6'd1;
      end
      if ((&flag_hold) && flag_ack_seen) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // arm on a request seen low, disarm on one seen while the flag is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (reset_flag) begin
      armed <= 1'b0;
    end
  end

  assign accept = state == IDLE && request_seen && armed && !reset_flag;

  // capture the held request
  always_ff @(posedge clk) begin
    if (accept) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // decode the address
  assign window = access_addr[9:6];
  assign index = access_addr[5:0];
  assign partition = 3'(window - 4'd1);
  assign partition_access = window >= 4'd1 && window <= 4'd8;
  assign partition_refused = bist_running && access_write && index == 6'h06 && access_wdata[0];
  assign bist_start_write = window == 4'd0 && index == 6'h02 && access_write && access_wdata[0];

  // cluster registers
  // Every address outside the cluster window gives an error here, which is the response
  // of a refused partition access and of an unlisted window.
  always_comb begin
    local_rdata = 32'd0;
    local_error = 1'b0;
    if (window != 4'd0) begin
      local_error = 1'b1;
    end else if (access_write) begin
      local_error = index != 6'h02 || (access_wdata[0] && (bist_running || !(&sts_idle)));
    end else begin
      case (index)
        6'h01: local_rdata = {21'd0, bist_failed, bist_done, bist_running, sts_idle};
        6'h02: local_rdata = 32'd0;
        6'h04: local_rdata = bist_result[31:0];
        6'h05: local_rdata = bist_result[63:32];
        6'h06: local_rdata = {24'd0, bist_result[71:64]};
        default: local_error = 1'b1;
      endcase
    end
  end

  // follow a request that falls before its answer
  // After presetn the pclk side drops the request and may raise the next one before this
  // side has finished. The finished access then raises no acknowledge and goes straight
  // back to idle, so the next request is accepted in its own turn and never takes this
  // response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (accept) begin
      withdrawn <= 1'b0;
    end else if (!request_seen) begin
      withdrawn <= 1'b1;
    end
  end

  assign answer = request_seen && !withdrawn;

  // forward partition accesses as they are held
  assign cfg_write = access_write;
  assign cfg_addr = index;
  assign cfg_wdata = access_wdata;

  // run the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_valid <= 8'd0;
      bist_start <= 1'b0;
    end else begin
      cfg_valid <= 8'd0;
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (partition_access && !partition_refused) begin
            cfg_valid <= 8'd1 << partition;
            state <= WAIT_CFG;
          end else begin
            bist_start <= bist_start_write && !local_error;
            acknowledge <= answer;
            state <= RESPOND;
          end
        end
        WAIT_CFG: begin
          if (cfg_done[partition]) begin
            acknowledge <= answer;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!acknowledge || !request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the response while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_rdata <= local_rdata;
      response_error <= local_error;
    end else if (state == WAIT_CFG && cfg_done[partition]) begin
      response_rdata <= cfg_rdata[32*partition +: 32];
      response_error <= cfg_error[partition];
    end
  end

endmodule
