`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int RESET_PCLK_CYCLES = 5;
    localparam int STATUS_CLK_CYCLES = 300;  // the power-up after the core reset takes about 100
  localparam int RUN_CLK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // IDLE INPUTS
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
  logic          pwr_sw_good = 1'b0;
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  hsu_top dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;

  // pclk keeps an odd phase to clk, as an asynchronous clock would.
  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  // VDD_SW REGULATOR
  int rail_steps = 0;

  always begin
    #1.7;
    if ((pwr_sw_en === 1'b1) != pwr_sw_good) begin
      rail_steps++;
      if (rail_steps >= 22) begin
        pwr_sw_good = (pwr_sw_en === 1'b1);
        rail_steps = 0;
      end
    end else begin
      rail_steps = 0;
    end
  end

  // CHECKS
  int  unknowns = 0;
  int  clk_checks = 0;
  int  pclk_checks = 0;
  bit  clk_checking = 1'b0;
  bit  pclk_checking = 1'b0;

  task automatic note_unknown(input string name, input logic [7:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %t %s = %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks++;
      if ($isunknown(rz_ready)) note_unknown("rz_ready", rz_ready);
      if ($isunknown(pm_valid)) note_unknown("pm_valid", pm_valid);
      if ($isunknown(dc_rd_valid)) note_unknown("dc_rd_valid", dc_rd_valid);
      if ($isunknown(dc_rsp_ready)) note_unknown("dc_rsp_ready", dc_rsp_ready);
      if ($isunknown(dc_wr_valid)) note_unknown("dc_wr_valid", dc_wr_valid);
      if ($isunknown(l2_req_valid)) note_unknown("l2_req_valid", l2_req_valid);
      if ($isunknown(l2_req_write)) note_unknown("l2_req_write", l2_req_write);
      if ($isunknown(l2_rsp_ready)) note_unknown("l2_rsp_ready", l2_rsp_ready);
      if ($isunknown(pwr_sw_en)) note_unknown("pwr_sw_en", pwr_sw_en);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checks++;
      if ($isunknown(apb_pready)) note_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // APB
  task automatic read_status(output logic [31:0] status);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = 12'h004;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    status = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_checking = 1'b1;
    pclk_checking = 1'b1;

    // One register read once the power-up that follows the core reset has ended.
    repeat (STATUS_CLK_CYCLES) @(posedge clk);
    read_status(status);
    $display("STATUS %08h at %t", status, $realtime);
    repeat (RUN_CLK_CYCLES - STATUS_CLK_CYCLES) @(posedge clk);

    $display("FIGURE xcheck_clk_cycles %0d", clk_checks);
    $display("FIGURE xcheck_pclk_cycles %0d", pclk_checks);
    $display("FIGURE xcheck_unknowns %0d", unknowns);
    if (unknowns != 0) begin
      $display("CHECK FAIL xcheck: %0d unknown control outputs after reset", unknowns);
    end else if (status[3] !== 1'b1) begin
      $display("CHECK FAIL xcheck: slices not on by the end (STATUS %08h)", status);
    end else begin
      $display("CHECK PASS xcheck");
    end
    $finish;
  end

endmodule
