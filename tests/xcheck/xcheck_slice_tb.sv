`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam int RESET_CYCLES = 20;
  localparam int FLUSH_CYCLES = 44;        // ctl_flush held after release, as at the top
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // IDLE INPUTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;
  logic          rz_valid = 1'b0;
  logic          rz_ready;
  logic [10:0]   rz_tile = '0;
  logic [3:0]    rz_quad = '0;
  logic [15:0]   rz_cover = '0;
  logic [15:0]   rz_zpass = '0;
  logic          rz_facing = 1'b0;
  logic [7:0]    rz_ref = '0;
  logic [7:0]    rz_rmask = '0;
  logic [7:0]    rz_wmask = '0;
  logic [11:0]   rz_front = '0;
  logic [11:0]   rz_back = '0;
  logic          pm_valid;
  logic          pm_ready = 1'b1;
  logic [15:0]   pm_mask;
  logic [10:0]   pm_tile;
  logic [3:0]    pm_quad;
  logic          dc_rd_valid;
  logic          dc_rd_ready = 1'b1;
  logic [14:0]   dc_rd_addr;
  logic          dc_rsp_valid = 1'b0;
  logic          dc_rsp_ready;
  logic [127:0]  dc_rsp_data = '0;
  logic          dc_wr_valid;
  logic          dc_wr_ready = 1'b1;
  logic [14:0]   dc_wr_addr;
  logic [127:0]  dc_wr_data;
  logic [15:0]   dc_wr_strb;
  logic          st_req_valid;
  logic          st_req_ready = 1'b1;
  logic          st_req_write;
  logic [10:0]   st_req_tile;
  logic [63:0]   st_req_data;
  logic          st_rsp_valid = 1'b0;
  logic [63:0]   st_rsp_data = '0;
  logic          ctl_flush = 1'b1;
  logic          ctl_flushed;
  logic          ctl_idle;

  hsu_slice dut (.*);

  always #0.5 clk = ~clk;

  // CHECKS
  int unknowns = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic note_unknown(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %t %s = %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(rz_ready)) note_unknown("rz_ready", rz_ready);
      if ($isunknown(pm_valid)) note_unknown("pm_valid", pm_valid);
      if ($isunknown(dc_rd_valid)) note_unknown("dc_rd_valid", dc_rd_valid);
      if ($isunknown(dc_rsp_ready)) note_unknown("dc_rsp_ready", dc_rsp_ready);
      if ($isunknown(dc_wr_valid)) note_unknown("dc_wr_valid", dc_wr_valid);
      if ($isunknown(st_req_valid)) note_unknown("st_req_valid", st_req_valid);
      if ($isunknown(st_req_write)) note_unknown("st_req_write", st_req_write);
      if ($isunknown(ctl_flushed)) note_unknown("ctl_flushed", ctl_flushed);
      if ($isunknown(ctl_idle)) note_unknown("ctl_idle", ctl_idle);
    end
  end

  // SEQUENCE
  bit ready_seen = 1'b0;
  bit flushed_seen = 1'b0;

  always @(posedge clk) begin
    if (checking && rz_ready === 1'b1) ready_seen = 1'b1;
    if (checking && ctl_flushed === 1'b1) flushed_seen = 1'b1;
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (FLUSH_CYCLES) @(posedge clk);
    @(negedge clk);
    ctl_flush = 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("FIGURE xcheck_slice_cycles %0d", checks);
    $display("FIGURE xcheck_slice_unknowns %0d", unknowns);
    if (unknowns != 0) begin
      $display("CHECK FAIL xcheck_slice: %0d unknown control outputs after reset", unknowns);
    end else if (!ready_seen || !flushed_seen) begin
      $display("CHECK FAIL xcheck_slice: rz_ready or ctl_flushed never rose");
    end else begin
      $display("CHECK PASS xcheck_slice");
    end
    $finish;
  end

endmodule
