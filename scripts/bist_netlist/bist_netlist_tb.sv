// Memory test on the cluster netlist

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_NS = 1.111;
  localparam real PCLK_NS = 10.0;
  localparam int PARTS = 8;
  localparam int PART_MEMORIES = 9;
  localparam int MEMORIES = PARTS * PART_MEMORIES;
  localparam int APB_TIMEOUT = 400;
  localparam int IDLE_POLLS = 400;
  localparam int DONE_POLLS = 200;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int PROGRESS_CYCLES = 500;
  localparam int SETTLE_CYCLES = 64;
  localparam int MARCH_OPERATIONS = 1280;
  localparam int DONE_LIMIT = 1500;

  // cluster registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLUSTER_STATUS = 12'h004;
  localparam logic [11:0] BIST_START = 12'h008;
  localparam logic [11:0] BIST_FAIL0 = 12'h010;
  localparam logic [11:0] BIST_FAIL1 = 12'h014;
  localparam logic [11:0] BIST_FAIL2 = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h53504D56;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // streams, idle throughout
  logic [7:0] band_credit;
  logic [7:0] vec_credit;
  logic [7:0] res_valid;
  logic [511:0] res_data;

  // APB
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic [8:0] scan_out;

  spmv_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .band_valid(8'd0),
    .band_data(512'd0),
    .band_credit(band_credit),
    .vec_valid(8'd0),
    .vec_data(512'd0),
    .vec_credit(vec_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // pclk starts at an odd offset so that its phase drifts against clk.
  initial begin
    forever begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.717;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // Cycle counts
  int clk_cycles = 0;
  int pclk_cycles = 0;
  string phase = "reset";

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
  end

  // Report progress and stop a hung run
  always @(posedge clk) begin
    if (clk_cycles > 0 && clk_cycles % PROGRESS_CYCLES == 0) begin
      $display("BIST clk cycle %0d, pclk cycle %0d: %s", clk_cycles, pclk_cycles, phase);
      $fflush();
    end
    if (clk_cycles >= WATCHDOG_CYCLES) begin
      $display("BIST ERROR: watchdog after %0d clk cycles, %s", clk_cycles, phase);
      $finish;
    end
  end

  task automatic stop_error(input string message);
    $display("BIST ERROR: %s", message);
    $finish;
  endtask

  // Watch bist_mode at the partition pins
  // This only times the test to the cycle. The verdict comes from the
  // registers alone.
  logic [7:0] bist_mode;
  bit watching = 1'b0;
  int mode_rise_clk = -1;
  int mode_rise_pclk = -1;
  int mode_fall_clk = -1;
  int mode_fall_pclk = -1;

  assign bist_mode[0] = dut.u_part0.bist_mode;
  assign bist_mode[1] = dut.u_part1.bist_mode;
  assign bist_mode[2] = dut.u_part2.bist_mode;
  assign bist_mode[3] = dut.u_part3.bist_mode;
  assign bist_mode[4] = dut.u_part4.bist_mode;
  assign bist_mode[5] = dut.u_part5.bist_mode;
  assign bist_mode[6] = dut.u_part6.bist_mode;
  assign bist_mode[7] = dut.u_part7.bist_mode;

  always @(posedge clk) begin
    if (watching) begin
      if (bist_mode !== 8'h00 && bist_mode !== 8'hFF) stop_error($sformatf("bist_mode of the partitions reads %b", bist_mode));
      if (bist_mode === 8'hFF && mode_rise_clk < 0) begin
        mode_rise_clk <= clk_cycles;
        mode_rise_pclk <= pclk_cycles;
      end
      if (bist_mode === 8'h00 && mode_rise_clk >= 0 && mode_fall_clk < 0) begin
        mode_fall_clk <= clk_cycles;
        mode_fall_pclk <= pclk_cycles;
      end
    end
  end

  // APB master
  // Drives on the falling edge of pclk and samples on the rising edge.
  logic [31:0] apb_rdata;
  logic apb_error;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge pclk);
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (pready !== 1'b0) stop_error($sformatf("pready unknown in the access to 0x%03h", addr));
      waited++;
      if (waited >= APB_TIMEOUT) stop_error($sformatf("access to 0x%03h hangs without pready", addr));
    end
    apb_rdata = prdata;
    apb_error = pslverr;
    if ($isunknown(pslverr)) stop_error($sformatf("pslverr unknown in the access to 0x%03h", addr));
    if (!write && $isunknown(prdata)) stop_error($sformatf("read of 0x%03h gives 0x%08h", addr, prdata));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata);
    if (apb_error) stop_error($sformatf("write of 0x%08h to 0x%03h refused", wdata, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_access(1'b0, addr, 32'h0);
    if (apb_error) stop_error($sformatf("read of 0x%03h refused", addr));
    rdata = apb_rdata;
  endtask

  // Name a memory by its bit of bist_fail
  function automatic string memory_name(input int m);
    int k;
    k = m % PART_MEMORIES;
    if (k == 0) return $sformatf("partition %0d staging memory", m / PART_MEMORIES);
    return $sformatf("partition %0d window bank %0d", m / PART_MEMORIES, k - 1);
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] fail_word [3];
    logic [MEMORIES-1:0] failed;
    int polls;
    int start_clk;
    int start_pclk;
    int written_clk;
    int poll_clk;
    int running_clk;
    int done_clk;
    int done_pclk;
    string line;
    string list;

    // Reset both domains together
    $display("BIST reset");
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // Read ID, which needs no crossing
    phase = "reading ID";
    apb_read(ID, value);
    if (value !== ID_VALUE) stop_error($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    $display("BIST ID 0x%08h", value);

    // Wait out the reset handshake, then for the vector credits to return
    // Accesses to clk registers may be refused for 64 clk cycles and three
    // pclk cycles after rst_n rises.
    phase = "waiting for idle partitions";
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (3) @(posedge pclk);
    polls = 0;
    do begin
      apb_read(CLUSTER_STATUS, value);
      polls++;
      if (polls >= IDLE_POLLS) stop_error($sformatf("partitions not idle, CLUSTER_STATUS 0x%08h", value));
    end while (value[7:0] != 8'hFF);
    if (value[10:8] != 3'b000) stop_error($sformatf("memory test bits set before any start: CLUSTER_STATUS 0x%08h", value));
    $display("BIST every partition idle at clk cycle %0d, CLUSTER_STATUS 0x%08h", clk_cycles, value);

    // Start the test
    phase = "memory test running";
    start_clk = clk_cycles;
    start_pclk = pclk_cycles;
    watching = 1'b1;
    apb_write(BIST_START, 32'h1);
    written_clk = clk_cycles;
    $display("BIST BIST_START written at clk cycle %0d, pclk cycle %0d", start_clk, start_pclk);

    // Poll until done
    // Each poll samples the status somewhere inside its access, so done is
    // known only to lie between the start of the last poll that saw the test
    // running and the end of the first that saw it done.
    polls = 0;
    running_clk = start_clk;
    do begin
      poll_clk = clk_cycles;
      apb_read(CLUSTER_STATUS, value);
      polls++;
      if (value[9:8] == 2'b01) running_clk = poll_clk;
      else if (value[9:8] != 2'b10)
        stop_error($sformatf("memory test neither running nor done: CLUSTER_STATUS 0x%08h", value));
      if (polls >= DONE_POLLS) stop_error($sformatf("memory test not done after %0d polls", polls));
    end while (value[9] == 1'b0);
    done_clk = clk_cycles - start_clk;
    done_pclk = pclk_cycles - start_pclk;
    $display("BIST done after %0d polls, CLUSTER_STATUS 0x%08h", polls, value);
    if (polls < 2) stop_error("the first poll after BIST_START already saw done");
    if (done_clk < MARCH_OPERATIONS)
      stop_error($sformatf("done after %0d clk cycles, under the %0d operations of March C-", done_clk, MARCH_OPERATIONS));
    if (running_clk - written_clk > DONE_LIMIT)
      stop_error($sformatf("still running %0d clk cycles after the BIST_START write ended", running_clk - written_clk));

    // Read the result of every memory
    phase = "reading results";
    apb_read(BIST_FAIL0, fail_word[0]);
    apb_read(BIST_FAIL1, fail_word[1]);
    apb_read(BIST_FAIL2, fail_word[2]);
    $display("BIST BIST_FAIL0 0x%08h, BIST_FAIL1 0x%08h, BIST_FAIL2 0x%08h", fail_word[0], fail_word[1], fail_word[2]);
    if (fail_word[2][31:8] != 24'h0) stop_error("BIST_FAIL2 sets bits above 7");
    failed = {fail_word[2][7:0], fail_word[1], fail_word[0]};
    if (value[10] != |failed) stop_error($sformatf("failed bit %0d in CLUSTER_STATUS disagrees with the BIST_FAIL words", value[10]));

    // Time the test
    if (mode_fall_clk < 0) stop_error("bist_mode of the partitions did not rise and fall");
    $display("BIST length: %0d clk cycles, %0d pclk cycles from the start of the BIST_START write to the fall of bist_mode",
             mode_fall_clk - start_clk, mode_fall_pclk - start_pclk);
    $display("BIST bist_mode high in every partition for %0d clk cycles, %0d pclk cycles",
             mode_fall_clk - mode_rise_clk, mode_fall_pclk - mode_rise_pclk);
    $display("BIST done seen over APB between %0d and %0d clk cycles (%0d pclk cycles) after the BIST_START write began",
             running_clk - start_clk, done_clk, done_pclk);

    // Print one row per partition
    $display("BIST memories       staging  bank0  bank1  bank2  bank3  bank4  bank5  bank6  bank7");
    for (int p = 0; p < PARTS; p++) begin
      line = $sformatf("BIST u_part%0d %2d-%2d  ", p, p * PART_MEMORIES, p * PART_MEMORIES + PART_MEMORIES - 1);
      for (int k = 0; k < PART_MEMORIES; k++) begin
        if (failed[p * PART_MEMORIES + k]) line = {line, "   FAIL"};
        else line = {line, "   pass"};
      end
      $display("%s", line);
    end

    // Give the verdict
    list = "";
    for (int m = 0; m < MEMORIES; m++) begin
      if (failed[m]) begin
        $display("BIST memory %0d failed (%s)", m, memory_name(m));
        if (list.len() == 0) list = $sformatf("%0d", m);
        else list = $sformatf("%s,%0d", list, m);
      end
    end
    if (list.len() == 0) $display("BIST PASS: %0d memories", MEMORIES);
    else $display("BIST FAIL: memories %s", list);
    $finish;
  end

endmodule
