`timescale 1ns/1ps

module bist_tb;

  import hsu_ram_fault_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;

  localparam logic [5:0] CMD_CLEAR = 6'h04;
  localparam logic [5:0] CMD_BIST = 6'h20;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_STORE_VALID = 2;
  localparam int STATUS_SLICES_ON = 3;
  localparam int STATUS_BIST_DONE = 4;

  // March C- is w0, r0 w1, r1 w0, r0 w1, r1 w0, r0 over 256 words.
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MARCH_READS = 5 * 256;

  // PORTS
  logic [7:0]    rz_valid = '0;
  logic [7:0]    rz_ready;
  logic [87:0]   rz_tile = '0;
  logic [31:0]   rz_quad = '0;
  logic [127:0]  rz_cover = '0;
  logic [127:0]  rz_zpass = '0;
  logic [7:0]    rz_facing = '0;
  logic [63:0]   rz_ref = '0;
  logic [63:0]   rz_rmask = '0;
  logic [63:0]   rz_wmask = '0;
  logic [95:0]   rz_front = '0;
  logic [95:0]   rz_back = '0;
  logic [7:0]    pm_valid;
  logic [7:0]    pm_ready = '1;
  logic [127:0]  pm_mask;
  logic [87:0]   pm_tile;
  logic [31:0]   pm_quad;
  logic [7:0]    dc_rd_valid;
  logic [7:0]    dc_rd_ready = '1;
  logic [119:0]  dc_rd_addr;
  logic [7:0]    dc_rsp_valid = '0;
  logic [7:0]    dc_rsp_ready;
  logic [1023:0] dc_rsp_data = '0;
  logic [7:0]    dc_wr_valid;
  logic [7:0]    dc_wr_ready = '1;
  logic [119:0]  dc_wr_addr;
  logic [1023:0] dc_wr_data;
  logic [127:0]  dc_wr_strb;
  logic [15:0]   dc_bin;
  logic          l2_req_valid;
  logic          l2_req_ready = 1'b1;
  logic          l2_req_write;
  logic [31:0]   l2_req_addr;
  logic [63:0]   l2_req_data;
  logic          l2_rsp_valid = 1'b0;
  logic          l2_rsp_ready;
  logic [63:0]   l2_rsp_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          pwr_sw_en;
  logic          pwr_sw_good;
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          pclk = 1'b0;
  logic          presetn = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  hsu_top dut (.*);

  hsu_regulator_model u_regulator (
    .sw_en   (pwr_sw_en),
    .sw_good (pwr_sw_good)
  );

  // SLICE STAND-INS
  // The slices take no part in BIST beyond the flush, so they are the empty slice of the
  // slices-off run with its unknown windows left closed.
  logic       isolation_on = 1'b0;
  bit         unknown_windows = 1'b0;
  int         slices_registered = 0;
  logic [7:0] slice_in_reset = '0;
  int         slice_reset_edges [8];

  function automatic int register_slice();
    slices_registered++;
    return slices_registered - 1;
  endfunction

  // SRAM PROBES
  // rams.svh ties ram_ce and ram_we to each bank's macro in the design under test, and its
  // read_hook_banks gives the bank number that the fault hook read from the macro's path.
  logic [7:0] ram_ce;
  logic [7:0] ram_we;
  int         hook_bank [8];

  `include "rams.svh"

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  // ACCESS COUNTS
  int reads [8];
  int writes [8];

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (ram_ce[bank] === 1'b1 && ram_we[bank] === 1'b1) writes[bank]++;
      if (ram_ce[bank] === 1'b1 && ram_we[bank] === 1'b0) reads[bank]++;
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read %03h refused", addr));
  endtask

  task automatic run_command(input logic [5:0] command, input string name, input int limit_us);
    logic [31:0] ignored;
    logic [31:0] status;
    logic error;
    realtime start;
    apb_access(1'b1, ADDR_CMD, {26'h0, command}, ignored, error);
    if (error !== 1'b0) fail($sformatf("%s refused", name));
    start = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - start > limit_us * 1000.0) fail($sformatf("%s still busy after %0d us", name, limit_us));
    end while (status[STATUS_BUSY] !== 1'b0);
  endtask

  task automatic fail(input string reason);
    $display("CHECK FAIL bist: %s", reason);
    $finish;
  endtask

  // One BIST command against the banks that hold a stuck bit. A bank planted from the start
  // with +broken_bank=N stands for a defective macro.
  int         bist_runs = 0;
  logic [7:0] broken_banks = '0;

  task automatic run_bist(input logic [7:0] stuck_banks, input int stuck_bit);
    logic [31:0] status;
    logic [7:0]  expected;
    expected = stuck_banks;
    fault_banks = stuck_banks | broken_banks;
    fault_bit = stuck_bit;
    for (int bank = 0; bank < 8; bank++) begin
      reads[bank] = 0;
      writes[bank] = 0;
    end

    run_command(CMD_BIST, "BIST", 20);
    apb_read(ADDR_STATUS, status);
    bist_runs++;
    $display("BIST run %0d: stuck bit %0d in banks %02h, STATUS %08h, bank 0 saw %0d reads and %0d writes",
             bist_runs, stuck_bit, stuck_banks | broken_banks, status, reads[0], writes[0]);

    for (int bank = 0; bank < 8; bank++) begin
      if (reads[bank] != MARCH_READS || writes[bank] != MARCH_WRITES) begin
        fail($sformatf("bank %0d saw %0d reads and %0d writes, March C- makes %0d and %0d",
                       bank, reads[bank], writes[bank], MARCH_READS, MARCH_WRITES));
      end
    end
    if (status[STATUS_BIST_DONE] !== 1'b1) fail($sformatf("bist_done not set, STATUS %08h", status));
    if (status[STATUS_STORE_VALID] !== 1'b0) fail($sformatf("store_valid set after BIST, STATUS %08h", status));
    if (status[15:8] !== expected) begin
      fail($sformatf("bist_fail %02h with a stuck bit in banks %02h", status[15:8], expected));
    end
  endtask

  // SEQUENCE
  int seed = 1;
  int broken;
  int first_bank;

  initial begin
    logic [31:0] data;
    realtime     power_start;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("broken_bank=%d", broken)) broken_banks[broken] = 1'b1;
    $display("NOTE seed %0d, broken banks %02h", seed, broken_banks);

    // Both resets
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    power_start = $realtime;
    do begin
      apb_read(ADDR_STATUS, data);
      if ($realtime - power_start > 5000.0) fail("slices not on 5 us after reset");
    end while (data[STATUS_SLICES_ON] !== 1'b1);
    apb_read(ADDR_ID, data);
    if (data !== 32'h4853_5501) fail($sformatf("ID reads %08h", data));
    if (slices_registered != 8) fail($sformatf("%0d slice stand-ins", slices_registered));

    // The fault hook must find every bank's macro by its path in this netlist.
    read_hook_banks();
    for (int bank = 0; bank < 8; bank++) begin
      if (hook_bank[bank] != bank) fail($sformatf("fault hook reads bank %0d as %0d", bank, hook_bank[bank]));
    end

    // A clean store, one bank with a stuck bit, every other bank with another, then clean
    // again, so that every bist_fail bit is seen set and clear.
    run_command(CMD_CLEAR, "CLEAR", 20);
    run_bist(8'h00, 0);
    first_bank = $unsigned($random(seed)) % 8;
    run_bist(8'h01 << first_bank, $unsigned($random(seed)) % 64);
    run_bist(~(8'h01 << first_bank), $unsigned($random(seed)) % 64);
    run_bist(8'h00, 0);

    $display("FIGURE bist_runs %0d", bist_runs);
    $display("FIGURE bist_reads_per_bank %0d", MARCH_READS);
    $display("FIGURE bist_writes_per_bank %0d", MARCH_WRITES);
    $display("CHECK PASS bist");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    fail("time-out at 200 us");
  end

endmodule
