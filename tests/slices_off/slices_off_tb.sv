`timescale 1ns/1ps

module slices_off_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_CLEAR_VALUE = 12'h00C;
  localparam logic [11:0] ADDR_BIN = 12'h010;
  localparam logic [11:0] ADDR_FILL_BASE = 12'h014;
  localparam logic [11:0] ADDR_WB_BASE = 12'h018;

  localparam logic [5:0] CMD_WRITEBACK = 6'h01;
  localparam logic [5:0] CMD_FILL = 6'h02;
  localparam logic [5:0] CMD_CLEAR = 6'h04;
  localparam logic [5:0] CMD_POWER_DOWN = 6'h08;
  localparam logic [5:0] CMD_POWER_UP = 6'h10;
  localparam logic [5:0] CMD_BIST = 6'h20;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_STORE_VALID = 2;
  localparam int STATUS_SLICES_ON = 3;
  localparam int STATUS_BIST_DONE = 4;

  localparam int REPORT_LIMIT = 20;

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
  logic          l2_req_ready;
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
  logic          rst_n = 1'b1;
  logic          pclk = 1'b0;
  logic          presetn = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  hsu_top dut (.*);

  // STATE PROBES
  // With +start_complement every flop and SRAM word starts from the complement of its drawn
  // value, so that the two runs together start each isolation enable both open and closed.
  bit  start_complement = $test$plusargs("start_complement");
  int  unknowns = 0;
  bit  checking = 1'b0;
  logic isolation_on;

  int  reports = 0;

  task automatic note_unknown(input string name, input int count = 1);
    unknowns += count;
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $display("UNKNOWN %t %s (isolation %0b)", $realtime, name, isolation_on);
    end
  endtask

  `include "probes.svh"

  assign isolation_on = (clamp_pass !== {CLAMP_PINS{1'b1}});

  // CLOCKS
  bit clocks_on = 1'b0;
  int reset_edges_seen = 0;

  // The slice ports are sampled here, just ahead of each rising clk edge in reset, because the
  // clamps must already be closed before the first edge of rst_n.
  always begin
    #0.5;
    if (clocks_on && clk == 1'b0 && rst_n === 1'b0) begin
      reset_edges_seen++;
      check_slice_ports();
      if (unknowns != 0) begin
        fail($sformatf("%0d unknown values at slice ports before clk edge %0d of rst_n",
                       unknowns, reset_edges_seen));
      end
    end
    if (clocks_on) clk = ~clk;
  end

  // pclk keeps an odd phase to clk, as an asynchronous clock would.
  initial begin
    #0.3;
    forever begin
      #5.0;
      if (clocks_on) pclk = ~pclk;
    end
  end

  // VDD_SW REGULATOR
  // The rail follows its enable about 200 ns later, longer than a STATUS poll, so that a
  // power command that ends before the rail has moved is seen.
  int rail_steps = 0;

  always begin
    #1.7;
    if ((pwr_sw_en === 1'b1) != pwr_sw_good) begin
      rail_steps++;
      if (rail_steps >= 120) begin
        pwr_sw_good = (pwr_sw_en === 1'b1);
        rail_steps = 0;
      end
    end else begin
      rail_steps = 0;
    end
  end

  // SLICE STAND-INS
  int         slices_registered = 0;
  logic [7:0] slice_in_reset = '0;
  int         slice_reset_edges [8];
  bit         unknown_windows = 1'b1;

  function automatic int register_slice();
    slices_registered++;
    return slices_registered - 1;
  endfunction

  // REGULATOR HANDSHAKE
  // Power-down must drop pwr_sw_en only with every clamp closed and every slice in reset, and
  // complete only once pwr_sw_good has fallen. Power-up must keep the clamps closed until the
  // rail is good and every slice has had 16 clock edges in reset and left it.
  localparam int RESET_EDGES = 16;

  int      enable_falls = 0;
  int      enable_rises = 0;
  int      good_falls = 0;
  int      good_rises = 0;
  int      releases = 0;
  realtime enable_fell = 0;
  realtime enable_rose = 0;
  realtime good_fell = 0;
  realtime good_rose = 0;
  realtime released = 0;
  int      fewest_reset_edges = 0;

  always @(pwr_sw_en) begin
    if (checking && pwr_sw_en === 1'b0) begin
      enable_falls++;
      enable_fell = $realtime;
      if (clamp_pass !== '0) fail("pwr_sw_en fell with a clamp open");
      if (slice_in_reset !== 8'hFF) fail($sformatf("pwr_sw_en fell with slices %02h in reset", slice_in_reset));
    end else if (checking && pwr_sw_en === 1'b1) begin
      enable_rises++;
      enable_rose = $realtime;
    end
  end

  always @(pwr_sw_good) begin
    if (checking && pwr_sw_good == 1'b0) begin
      good_falls++;
      good_fell = $realtime;
    end else if (checking) begin
      good_rises++;
      good_rose = $realtime;
    end
  end

  always @(isolation_on) begin
    if (checking && !isolation_on) begin
      releases++;
      released = $realtime;
      if (pwr_sw_good !== 1'b1) fail("isolation released with the rail down");
      if (slice_in_reset !== 8'h00) fail($sformatf("isolation released with slices %02h in reset", slice_in_reset));
      fewest_reset_edges = slice_reset_edges[0];
      for (int slice = 0; slice < 8; slice++) begin
        if (slice_reset_edges[slice] < fewest_reset_edges) fewest_reset_edges = slice_reset_edges[slice];
        if (slice_reset_edges[slice] < RESET_EDGES) begin
          fail($sformatf("isolation released after %0d reset edges of slice %0d", slice_reset_edges[slice], slice));
        end
      end
    end
  end

  // L2 MODEL
  localparam int L2_LATENCY = 6;
  logic [63:0] l2_memory [8192];   // {addr[19:18], addr[13:3]}, which covers both bases
  logic [63:0] l2_queue [$];
  int          l2_due [$];
  int          l2_reads = 0;
  int          l2_writes = 0;
  int          cycle = 0;

  assign l2_req_ready = rst_n;

  initial begin
    for (int word = 0; word < 8192; word++) begin
      l2_memory[word] = {32'h5A5A_0000 | word, 32'h0000_0000 | word};
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      l2_queue.delete();
      l2_due.delete();
      l2_rsp_valid <= 1'b0;
      l2_rsp_data <= '0;
    end else begin
      if (l2_req_valid === 1'b1) begin
        if (l2_req_write) begin
          l2_memory[{l2_req_addr[19:18], l2_req_addr[13:3]}] = l2_req_data;
          l2_writes++;
        end else begin
          l2_queue.push_back(l2_memory[{l2_req_addr[19:18], l2_req_addr[13:3]}]);
          l2_due.push_back(cycle + L2_LATENCY);
          l2_reads++;
        end
      end
      if (l2_rsp_valid && l2_rsp_ready === 1'b1) begin
        void'(l2_queue.pop_front());
        void'(l2_due.pop_front());
      end
      if (l2_queue.size() > 0 && l2_due[0] <= cycle) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= l2_queue[0];
      end else begin
        l2_rsp_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  int checked_cycles = 0;
  int isolated_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if (isolation_on) begin
        isolated_cycles++;
      end
      check_state();
      check_outputs();
      if (unknowns != 0) begin
        fail($sformatf("%0d unknown values at top flops or outputs in cycle %0d, isolation %0b",
                       unknowns, checked_cycles, isolation_on));
      end
    end
  end

  // One line for each slice, naming its unknown ports
  task automatic check_slice_ports();
    string names;
    int    count;
    for (int slice = 0; slice < 8; slice++) begin
      names = "";
      count = 0;
      if ($isunknown(rz_ready[slice])) begin names = {names, " rz_ready"}; count++; end
      if ($isunknown(pm_valid[slice])) begin names = {names, " pm_valid"}; count++; end
      if ($isunknown(pm_mask[16*slice +: 16])) begin names = {names, " pm_mask"}; count++; end
      if ($isunknown(pm_tile[11*slice +: 11])) begin names = {names, " pm_tile"}; count++; end
      if ($isunknown(pm_quad[4*slice +: 4])) begin names = {names, " pm_quad"}; count++; end
      if ($isunknown(dc_rd_valid[slice])) begin names = {names, " dc_rd_valid"}; count++; end
      if ($isunknown(dc_rd_addr[15*slice +: 15])) begin names = {names, " dc_rd_addr"}; count++; end
      if ($isunknown(dc_rsp_ready[slice])) begin names = {names, " dc_rsp_ready"}; count++; end
      if ($isunknown(dc_wr_valid[slice])) begin names = {names, " dc_wr_valid"}; count++; end
      if ($isunknown(dc_wr_addr[15*slice +: 15])) begin names = {names, " dc_wr_addr"}; count++; end
      if ($isunknown(dc_wr_data[128*slice +: 128])) begin names = {names, " dc_wr_data"}; count++; end
      if ($isunknown(dc_wr_strb[16*slice +: 16])) begin names = {names, " dc_wr_strb"}; count++; end
      if (count != 0) note_unknown($sformatf("slice %0d ports%s", slice, names), count);
    end
  endtask

  task automatic check_outputs();
    check_slice_ports();
    if ($isunknown(dc_bin)) note_unknown("dc_bin");
    if ($isunknown(l2_req_valid)) note_unknown("l2_req_valid");
    if ($isunknown(l2_req_write)) note_unknown("l2_req_write");
    if ($isunknown(l2_req_addr)) note_unknown("l2_req_addr");
    if ($isunknown(l2_req_data)) note_unknown("l2_req_data");
    if ($isunknown(l2_rsp_ready)) note_unknown("l2_rsp_ready");
    if ($isunknown(apb_prdata)) note_unknown("apb_prdata");
    if ($isunknown(apb_pready)) note_unknown("apb_pready");
    if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr");
    if ($isunknown(pwr_sw_en)) note_unknown("pwr_sw_en");
    if ($isunknown(scan_out)) note_unknown("scan_out");
  endtask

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

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, addr, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("APB write %03h = %08h refused", addr, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_access(1'b0, ADDR_STATUS, '0, status, error);
    if (error !== 1'b0) fail("STATUS read refused");
  endtask

  // Every command runs to its end before the next one, within a time limit.
  realtime command_done_at;

  task automatic run_command(input logic [5:0] command, input string name, input int limit_us);
    logic [31:0] status;
    realtime start;
    apb_write(ADDR_CMD, {26'h0, command});
    start = $realtime;
    do begin
      read_status(status);
      if ($realtime - start > limit_us * 1000.0) fail($sformatf("%s still busy after %0d us", name, limit_us));
    end while (status[STATUS_BUSY] !== 1'b0);
    command_done_at = $realtime;
    $display("COMMAND %s done at %t, STATUS %08h", name, $realtime, status);
  endtask

  task automatic fail(input string reason);
    $display("CHECK FAIL slices_off: %s", reason);
    $finish;
  endtask

  // SEQUENCE
  logic [31:0] status;
  realtime     power_start;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Random start for every top flop and SRAM word, as on silicon, so that an
    // unknown seen later can only have come in through the slices' outputs.
    #0.1;
    start_forces();
    #0.2 clk = 1'b1; pclk = 1'b1;
    #0.2 clk = 1'b0; pclk = 1'b0;
    #0.1;
    start_state();

    // Both resets, asserted after the random start so that the synchronizers' asynchronous
    // reset acts before the first clock edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_on = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Power-up after the core reset
    power_start = $realtime;
    begin
      do begin
        read_status(status);
        if ($realtime - power_start > 5000.0) fail("slices not on 5 us after reset");
      end while (status[STATUS_SLICES_ON] !== 1'b1);
    end
    $display("SLICES on at %t", $realtime);
    if (slices_registered != 8) fail($sformatf("%0d slice stand-ins", slices_registered));
    if (pwr_sw_good !== 1'b1 || releases != 1) fail("no rail and release in the power-up after reset");
    enable_rises = 0;
    good_rises = 0;
    releases = 0;

    run_command(CMD_CLEAR, "CLEAR", 20);
    run_command(CMD_POWER_DOWN, "POWER_DOWN", 20);
    read_status(status);
    if (status[STATUS_SLICES_ON] !== 1'b0 || pwr_sw_en !== 1'b0) fail("slices still on after POWER_DOWN");
    if (enable_falls != 1 || good_falls != 1) fail($sformatf("POWER_DOWN: pwr_sw_en fell %0d times, pwr_sw_good %0d times", enable_falls, good_falls));
    if (!(enable_fell < good_fell && good_fell < command_done_at)) fail("POWER_DOWN ended before pwr_sw_good fell");
    $display("HANDSHAKE POWER_DOWN pwr_sw_en fell at %t, pwr_sw_good fell at %t, done by %t", enable_fell, good_fell, command_done_at);

    // Store commands and BIST while off
    apb_write(ADDR_BIN, 32'h0000_0005);
    apb_write(ADDR_WB_BASE, 32'h0004_0000);
    apb_write(ADDR_FILL_BASE, 32'h0008_0000);
    apb_write(ADDR_CLEAR_VALUE, 32'h0000_00A5);
    run_command(CMD_WRITEBACK | CMD_FILL, "WRITEBACK+FILL", 60);
    if (l2_writes != 2048 || l2_reads != 2048) fail($sformatf("L2 saw %0d writes and %0d reads", l2_writes, l2_reads));
    run_command(CMD_CLEAR, "CLEAR", 20);
    run_command(CMD_BIST, "BIST", 60);
    read_status(status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[15:8] !== 8'h00) fail($sformatf("BIST status %08h", status));

    // presetn alone while off
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);

    if (enable_rises != 0 || good_rises != 0) fail("pwr_sw_en or pwr_sw_good rose while the slices were off");
    run_command(CMD_POWER_UP, "POWER_UP", 20);
    read_status(status);
    if (status[STATUS_SLICES_ON] !== 1'b1) fail("slices not on after POWER_UP");
    if (enable_rises != 1 || good_rises != 1 || releases != 1) fail($sformatf("POWER_UP: pwr_sw_en rose %0d times, pwr_sw_good %0d times, isolation released %0d times", enable_rises, good_rises, releases));
    if (!(enable_rose < good_rose && good_rose < released && released < command_done_at)) fail("POWER_UP out of order");
    $display("HANDSHAKE POWER_UP pwr_sw_en rose at %t, pwr_sw_good rose at %t, isolation released at %t, done by %t", enable_rose, good_rose, released, command_done_at);
    run_command(CMD_CLEAR, "CLEAR", 20);

    repeat (20) @(posedge clk);
    $display("FIGURE slices_off_cycles %0d", checked_cycles);
    $display("FIGURE slices_off_isolated_cycles %0d", isolated_cycles);
    $display("FIGURE slices_off_state_elements %0d", STATE_ELEMENTS);
    $display("FIGURE slices_off_clamp_pins %0d", CLAMP_PINS);
    $display("FIGURE slices_off_unknowns %0d", unknowns);
    $display("FIGURE slices_off_rail_down_ns %0.1f", good_fell - enable_fell);
    $display("FIGURE slices_off_rail_up_ns %0.1f", good_rose - enable_rose);
    $display("FIGURE slices_off_release_after_rail_ns %0.1f", released - good_rose);
    $display("FIGURE slices_off_reset_edges %0d", fewest_reset_edges);
    if (UNSTARTED_ELEMENTS != 0) begin
      $display("NOTE %0d flops without a random start", UNSTARTED_ELEMENTS);
    end
    if (unknowns != 0) fail($sformatf("%0d unknown values at top flops or outputs", unknowns));
    if (isolated_cycles == 0) fail("isolation never seen on the clamps");
    $display("CHECK PASS slices_off");
    $finish;
  end

  // WATCHDOG
  initial begin
    #300000;
    fail("time-out at 300 us");
  end

endmodule
