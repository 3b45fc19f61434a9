`timescale 1ns / 1ps

module hsu_tb;
  import hsu_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CMD         = 12'h008;
  localparam logic [11:0] REG_CLEAR_VALUE = 12'h00c;
  localparam logic [11:0] REG_BIN         = 12'h010;
  localparam logic [11:0] REG_FILL_BASE   = 12'h014;
  localparam logic [11:0] REG_WB_BASE     = 12'h018;

  localparam logic [5:0] CMD_WRITEBACK  = 6'h01;
  localparam logic [5:0] CMD_FILL       = 6'h02;
  localparam logic [5:0] CMD_CLEAR      = 6'h04;
  localparam logic [5:0] CMD_POWER_DOWN = 6'h08;
  localparam logic [5:0] CMD_POWER_UP   = 6'h10;
  localparam logic [5:0] CMD_BIST       = 6'h20;

  localparam int ST_BUSY = 0;
  localparam int ST_ABORTED = 1;
  localparam int ST_STORE_VALID = 2;
  localparam int ST_SLICES_ON = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_IDLE = 5;

  // DUT PORTS
  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          test_mode;
  logic          scan_en;
  logic [20:0]   scan_in;
  logic [20:0]   scan_out;

  logic [7:0]    rz_valid;
  logic [7:0]    rz_ready;
  logic [87:0]   rz_tile;
  logic [31:0]   rz_quad;
  logic [127:0]  rz_cover;
  logic [127:0]  rz_zpass;
  logic [7:0]    rz_facing;
  logic [63:0]   rz_ref;
  logic [63:0]   rz_rmask;
  logic [63:0]   rz_wmask;
  logic [95:0]   rz_front;
  logic [95:0]   rz_back;

  logic [7:0]    pm_valid;
  logic [7:0]    pm_ready;
  logic [127:0]  pm_mask;
  logic [87:0]   pm_tile;
  logic [31:0]   pm_quad;

  logic [7:0]    dc_rd_valid;
  logic [7:0]    dc_rd_ready;
  logic [119:0]  dc_rd_addr;
  logic [7:0]    dc_rsp_valid;
  logic [7:0]    dc_rsp_ready;
  logic [1023:0] dc_rsp_data;
  logic [7:0]    dc_wr_valid;
  logic [7:0]    dc_wr_ready;
  logic [119:0]  dc_wr_addr;
  logic [1023:0] dc_wr_data;
  logic [127:0]  dc_wr_strb;
  logic [15:0]   dc_bin;

  logic          l2_req_valid;
  logic          l2_req_ready;
  logic          l2_req_write;
  logic [31:0]   l2_req_addr;
  logic [63:0]   l2_req_data;
  logic          l2_rsp_valid;
  logic          l2_rsp_ready;
  logic [63:0]   l2_rsp_data;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          pwr_sw_en;
  logic          pwr_sw_good;

  hsu_top dut (.*);

  // PARTNERS
  for (genvar k = 0; k < SLICES; k++) begin : g_dc
    hsu_dc_model #(.SLICE(k)) u_dc (
      .clk       (clk),
      .rst_n     (rst_n),
      .dc_bin    (dc_bin),
      .rd_valid  (dc_rd_valid[k]),
      .rd_ready  (dc_rd_ready[k]),
      .rd_addr   (dc_rd_addr[15*k +: 15]),
      .rsp_valid (dc_rsp_valid[k]),
      .rsp_ready (dc_rsp_ready[k]),
      .rsp_data  (dc_rsp_data[128*k +: 128]),
      .wr_valid  (dc_wr_valid[k]),
      .wr_ready  (dc_wr_ready[k]),
      .wr_addr   (dc_wr_addr[15*k +: 15]),
      .wr_data   (dc_wr_data[128*k +: 128]),
      .wr_strb   (dc_wr_strb[16*k +: 16])
    );
  end

  hsu_l2_model u_l2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (l2_req_valid),
    .req_ready (l2_req_ready),
    .req_write (l2_req_write),
    .req_addr  (l2_req_addr),
    .req_data  (l2_req_data),
    .rsp_valid (l2_rsp_valid),
    .rsp_ready (l2_rsp_ready),
    .rsp_data  (l2_rsp_data)
  );

  hsu_regulator_model u_regulator (
    .sw_en   (pwr_sw_en),
    .sw_good (pwr_sw_good)
  );

  // HANDSHAKE RULES
  // A valid that meets a low ready is still there in the next cycle with the
  // same payload. The bench's own senders are held to the rule too.
  for (genvar k = 0; k < SLICES; k++) begin : g_hold
    pm_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      pm_valid[k] && !pm_ready[k] |=>
        pm_valid[k] && $stable({pm_mask[16*k +: 16], pm_tile[11*k +: 11], pm_quad[4*k +: 4]}))
      else fail($sformatf("slice %0d pass mask dropped or changed while pm_ready was low", k));

    dc_rd_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      dc_rd_valid[k] && !dc_rd_ready[k] |=> dc_rd_valid[k] && $stable(dc_rd_addr[15*k +: 15]))
      else fail($sformatf("slice %0d read dropped or changed while dc_rd_ready was low", k));

    dc_wr_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      dc_wr_valid[k] && !dc_wr_ready[k] |=>
        dc_wr_valid[k] && $stable({dc_wr_addr[15*k +: 15], dc_wr_data[128*k +: 128], dc_wr_strb[16*k +: 16]}))
      else fail($sformatf("slice %0d write dropped or changed while dc_wr_ready was low", k));

    dc_rsp_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      dc_rsp_valid[k] && !dc_rsp_ready[k] |=> dc_rsp_valid[k] && $stable(dc_rsp_data[128*k +: 128]))
      else fail($sformatf("slice %0d depth-cache model dropped or changed a response", k));

    rz_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      rz_valid[k] && !rz_ready[k] |=>
        rz_valid[k] && $stable({rz_tile[11*k +: 11], rz_quad[4*k +: 4], rz_cover[16*k +: 16],
                                rz_zpass[16*k +: 16], rz_facing[k], rz_ref[8*k +: 8], rz_rmask[8*k +: 8],
                                rz_wmask[8*k +: 8], rz_front[12*k +: 12], rz_back[12*k +: 12]}))
      else fail($sformatf("slice %0d rasterizer dropped or changed a quad", k));
  end

  // Read requests carry no data, so only a write's data must hold.
  l2_req_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    l2_req_valid && !l2_req_ready |=>
      l2_req_valid && $stable({l2_req_write, l2_req_addr}) && (!l2_req_write || $stable(l2_req_data)))
    else fail("L2 request dropped or changed while l2_req_ready was low");

  l2_rsp_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    l2_rsp_valid && !l2_rsp_ready |=> l2_rsp_valid && $stable(l2_rsp_data))
    else fail("L2 model dropped or changed a response");

  // CLOCKS
  real clk_half_ns;
  real pclk_half_ns;
  string test_name;
  int unsigned seed;

  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    pclk_half_ns = 10.0 * period_ns * 1.0037 / 2.0;
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The APB clock runs slightly off ten core periods and starts at an odd
  // phase, so that its edges sweep across the core clock.
  initial begin
    pclk = 1'b0;
    #(3.31);
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  // BENCH STATE
  localparam int FAIR_GAP = 9;        // a round of grants to the nine requesters of one bank
  // Test loops take their bounds from variables, so Verilator keeps them as loops.
  int slice_count;
  int bank_count;
  int lane_count;
  int shape_layers;
  int shape_rows;
  int shape_columns;
  int shape_positions;
  int shape_tiles;
  int shape_pairs;
  quad_t rz_queue [SLICES][$];
  pass_t pm_expect [SLICES][$];
  bit rz_enable [SLICES];
  bit pm_stall [SLICES];
  bit pm_held [SLICES];
  pass_t pm_held_value [SLICES];
  longint unsigned accept_cycle [SLICES][$];
  longint unsigned last_latency [SLICES];
  int core_reset_edges;

  longint unsigned total_quads;
  longint unsigned pending_hazards;   // quads taken while an older write of their beat was owed
  longint unsigned total_masks;
  longint unsigned first_accept;
  longint unsigned last_accept;
  real first_accept_ns;
  real last_accept_ns;
  longint unsigned accepted_quads;
  bit measuring;
  longint unsigned slice_first [SLICES];
  longint unsigned slice_last [SLICES];
  int slice_quads [SLICES];
  int slice_bubbles [SLICES];        // back-to-back writers of one beat
  logic [15:0] last_write_addr [SLICES];
  bit fair_check;
  int fair_gap_limit;
  int fair_gap_max;
  longint unsigned last_mask_cycle [SLICES];
  logic [7:0] bist_fail_expect;
  bit edge_watch;                    // quads at the flush edge
  longint unsigned edge_take [SLICES];
  longint unsigned edge_fall [SLICES];
  longint unsigned edge_start;

  logic [15:0] dc_bin_seen;
  bit pwr_en_seen;
  bit clamp_window;
  int good_cycles;

  // APB shadow of the RW registers
  logic [7:0] shadow_clear_value;
  logic [15:0] shadow_bin;
  logic [31:0] shadow_fill_base;
  logic [31:0] shadow_wb_base;

  // Current store command
  logic [5:0] cmd_running;
  logic [15:0] bin_next;
  logic [7:0] clear_next;
  int unblock_kind;           // 0 wait for a later fill or clear, 1 fill, 2 clear, 3 write-back
  longint unsigned clear_done_cycle;
  int cmd_generation;
  bit store_valid_expect;
  bit slices_on_expect;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rz_valid = '0;
    rz_tile = '0;
    rz_quad = '0;
    rz_cover = '0;
    rz_zpass = '0;
    rz_facing = '0;
    rz_ref = '0;
    rz_rmask = '0;
    rz_wmask = '0;
    rz_front = '0;
    rz_back = '0;
    pm_ready = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    error_count = 0;
    slice_count = SLICES;
    bank_count = 8;
    lane_count = 16;
    checks_on = 1'b0;
    cycle = 0;
    ref_cur = 0;
    ref_old = 0;
    ref_valid = 1'b0;
    bin_known = 1'b0;
    bin_now = '0;
    bin_of_old = '0;
    cmd_window = 1'b0;
    quads_blocked = 1'b1;
    wb_expected = 1'b0;
    fill_expected = 1'b0;
    l2_allowed = 1'b0;
    wb_count = 0;
    fill_req_count = 0;
    fill_rsp_count = 0;
    core_reset_edges = 0;
    measuring = 1'b0;
    fair_check = 1'b0;
    fair_gap_limit = 0;
    fair_gap_max = 0;
    bist_fail_expect = '0;
    exact_checked = 0;
    total_quads = 0;
    pending_hazards = 0;
    total_masks = 0;
    dc_reads = 0;
    dc_writes = 0;
    accepted_quads = 0;
    first_accept = 0;
    last_accept = 0;
    clamp_window = 1'b0;
    edge_watch = 1'b0;
    pwr_en_seen = 1'b0;
    good_cycles = 0;
    unblock_kind = 0;
    cmd_generation = 0;
    store_valid_expect = 1'b0;
    slices_on_expect = 1'b0;
    shadow_clear_value = '0;
    shadow_bin = '0;
    shadow_fill_base = '0;
    shadow_wb_base = '0;
    for (int k = 0; k < SLICES; k++) begin
      rz_enable[k] = 1'b0;
      pm_stall[k] = 1'b0;
      pm_held[k] = 1'b0;
      reads_outstanding[k] = 0;
      last_latency[k] = 0;
      last_write_addr[k] = '0;
      last_mask_cycle[k] = 0;
      dc_rd_hold[k] = 1'b0;
      dc_wr_hold[k] = 1'b0;
      slice_reads[k] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      start_arms[port] = 0;
      start_stalls[port] = 0;
      for (int k = 0; k < SLICES; k++) begin
        pattern[port][k] = PATTERN_KNOB;
        pattern_run[port][k] = 0;
        pattern_level[port][k] = 1'b0;
        start_stall[port][k] = 1'b0;
      end
      for (int kind = 0; kind < PATTERNS; kind++) begin
        pattern_moves[port][kind] = 0;
        pattern_waits[port][kind] = 0;
      end
    end
    forget_residency();
  end

  // CORE-SIDE MONITOR AND RASTERIZER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges++;
      rz_valid <= '0;
      pm_ready <= '0;
      for (int k = 0; k < SLICES; k++) begin
        pm_held[k] = 1'b0;
        arm_start_stall(PORT_PM, k);
      end
      if (checks_on && core_reset_edges >= 2 && (rz_ready !== 8'd0 || pm_valid !== 8'd0))
        fail($sformatf("rz_ready %02h pm_valid %02h in reset", rz_ready, pm_valid));
    end else begin
      core_reset_edges = 0;
      if (edge_watch)
        for (int k = 0; k < SLICES; k++)
          if (edge_fall[k] == 0 && rz_ready[k] === 1'b0)
            edge_fall[k] = cycle;
      if (checks_on) begin
        check_pass_masks();
        check_bin();
        check_power();
        count_ports();
      end
      drive_rasterizer();
      for (int k = 0; k < SLICES; k++)
        pm_ready[k] <= ready_draw(PORT_PM, k, pm_ready_pct, pm_valid[k]) && !pm_stall[k];
    end
  end

  task automatic count_ports();
    for (int k = 0; k < SLICES; k++) begin
      note_port(PORT_PM, k, pm_valid[k], pm_ready[k]);
      note_port(PORT_RD, k, dc_rd_valid[k], dc_rd_ready[k]);
      note_port(PORT_WR, k, dc_wr_valid[k], dc_wr_ready[k]);
      note_port(PORT_RZ, k, rz_valid[k], rz_ready[k]);
    end
    note_port(PORT_L2, 0, l2_req_valid, l2_req_ready);
  endtask

  function automatic bit rz_offer(input int k);
    if (pattern[PORT_RZ][k] == PATTERN_KNOB)
      return $urandom_range(99) >= rz_gap_pct;
    return pattern_draw(PORT_RZ, k);
  endfunction

  task automatic drive_rasterizer();
    quad_t q;
    for (int k = 0; k < SLICES; k++) begin
      if (rz_valid[k] && rz_ready[k]) begin
        accept_quad(k, rz_queue[k][0]);
        void'(rz_queue[k].pop_front());
      end
      if (rz_valid[k] && !rz_ready[k]) begin
        rz_valid[k] <= 1'b1;
      end else if (rz_enable[k] && rz_queue[k].size() > 0 && rz_offer(k)) begin
        q = rz_queue[k][0];
        rz_valid[k] <= 1'b1;
        rz_tile[11*k +: 11] <= q.tile;
        rz_quad[4*k +: 4] <= q.quad;
        rz_cover[16*k +: 16] <= q.coverage;
        rz_zpass[16*k +: 16] <= q.zpass;
        rz_facing[k] <= q.facing;
        rz_ref[8*k +: 8] <= q.ref_value;
        rz_rmask[8*k +: 8] <= q.rmask;
        rz_wmask[8*k +: 8] <= q.wmask;
        rz_front[12*k +: 12] <= q.front;
        rz_back[12*k +: 12] <= q.back;
      end else begin
        rz_valid[k] <= 1'b0;
      end
    end
  endtask

  task automatic accept_quad(input int k, input quad_t q);
    logic [14:0] addr;
    logic [127:0] old_beat;
    logic [127:0] new_beat;
    logic [15:0] mask;
    pass_t expect_pass;
    if (checks_on && quads_blocked)
      fail($sformatf("slice %0d took a quad (tile %03h quad %0d) while quads are held off", k, q.tile, q.quad));
    if (edge_watch && edge_take[k] == 0)
      edge_take[k] = cycle;
    if (!ref_valid)
      return;
    addr = {q.tile, q.quad};
    foreach (owed_addr[k][i])
      if (owed_addr[k][i] == addr) begin
        pending_hazards++;
        break;
      end
    exact_touch(k, q.tile);
    old_beat = ref_beat[ref_cur][addr];
    apply_quad(q, old_beat, new_beat, mask);
    ref_beat[ref_cur][addr] = new_beat;
    if (new_beat != old_beat) begin
      owed_addr[k].push_back(addr);
      owed_beat[k].push_back(new_beat);
      exact_beats[ref_cur][q.tile][q.quad] = 1'b1;
    end

    // per-slice rate, with one bubble allowed for back-to-back writers of one beat
    if (measuring) begin
      if (slice_quads[k] == 0)
        slice_first[k] = cycle;
      else if (new_beat != old_beat && last_write_addr[k] == {1'b1, addr})
        slice_bubbles[k]++;
      slice_last[k] = cycle;
      slice_quads[k]++;
    end
    last_write_addr[k] = (new_beat != old_beat) ? {1'b1, addr} : 16'd0;
    expect_pass.tile = q.tile;
    expect_pass.quad = q.quad;
    expect_pass.mask = mask;
    pm_expect[k].push_back(expect_pass);
    accept_cycle[k].push_back(cycle);
    total_quads++;
    if (measuring) begin
      if (accepted_quads == 0) begin
        first_accept = cycle;
        first_accept_ns = $realtime;
      end
      last_accept = cycle;
      last_accept_ns = $realtime;
      accepted_quads++;
    end
  endtask

  task automatic check_pass_masks();
    pass_t got;
    for (int k = 0; k < SLICES; k++) begin
      got.tile = pm_tile[11*k +: 11];
      got.quad = pm_quad[4*k +: 4];
      got.mask = pm_mask[16*k +: 16];
      if (pm_held[k] && (pm_valid[k] !== 1'b1 || got !== pm_held_value[k]))
        fail($sformatf("slice %0d dropped or changed a held pass mask", k));
      if (pm_valid[k] && pm_ready[k]) begin
        if (pm_expect[k].size() == 0) begin
          fail($sformatf("slice %0d pass mask tile %03h quad %0d with no quad accepted", k, got.tile, got.quad));
        end else begin
          if (got !== pm_expect[k][0])
            fail($sformatf("slice %0d pass mask tile %03h quad %0d mask %04h, expected tile %03h quad %0d mask %04h",
                           k, got.tile, got.quad, got.mask,
                           pm_expect[k][0].tile, pm_expect[k][0].quad, pm_expect[k][0].mask));
          void'(pm_expect[k].pop_front());
          total_masks++;
          if (fair_check && last_mask_cycle[k] != 0) begin
            if (cycle - last_mask_cycle[k] > fair_gap_max)
              fair_gap_max = cycle - last_mask_cycle[k];
            if (cycle - last_mask_cycle[k] > fair_gap_limit)
              fail($sformatf("slice %0d waited %0d cycles between pass masks in the bank storm",
                             k, cycle - last_mask_cycle[k]));
          end
          last_mask_cycle[k] = cycle;
          last_latency[k] = cycle - accept_cycle[k][0];
          void'(accept_cycle[k].pop_front());
        end
      end
      pm_held[k] = pm_valid[k] && !pm_ready[k];
      pm_held_value[k] = got;
    end
  endtask

  // dc_bin moves only inside a store command, once the slices owe nothing
  // to the depth cache.
  task automatic check_bin();
    if (bin_known && dc_bin !== dc_bin_seen) begin
      if (!cmd_window)
        fail($sformatf("dc_bin changed from %04h to %04h outside a store command", dc_bin_seen, dc_bin));
      else if (dc_bin !== bin_next)
        fail($sformatf("dc_bin changed to %04h, expected %04h", dc_bin, bin_next));
      for (int k = 0; k < SLICES; k++)
        if (owed_addr[k].size() != 0 || reads_outstanding[k] != 0)
          fail($sformatf("dc_bin changed while slice %0d owes %0d writes and %0d reads",
                         k, owed_addr[k].size(), reads_outstanding[k]));
      bin_now = dc_bin;
    end
    dc_bin_seen = dc_bin;
  endtask

  // Slice outputs stay clamped from the rail request falling until the
  // slices have been held in reset after the rail returns.
  task automatic check_power();
    if (pwr_en_seen && pwr_sw_en === 1'b0) begin
      clamp_window = 1'b1;
      good_cycles = 0;
      for (int k = 0; k < SLICES; k++) begin
        arm_start_stall(PORT_PM, k);
        arm_start_stall(PORT_RD, k);
        arm_start_stall(PORT_WR, k);
      end
      for (int k = 0; k < SLICES; k++)
        if (pm_expect[k].size() != 0 || owed_addr[k].size() != 0 || reads_outstanding[k] != 0)
          fail($sformatf("slice %0d powered down with %0d pass masks, %0d writes and %0d reads owed",
                         k, pm_expect[k].size(), owed_addr[k].size(), reads_outstanding[k]));
    end
    if (clamp_window) begin
      if (rz_ready !== 8'd0 || pm_valid !== 8'd0 || dc_rd_valid !== 8'd0 || dc_wr_valid !== 8'd0 || dc_rsp_ready !== 8'd0)
        fail($sformatf("slice outputs not clamped while off: rz_ready %02h pm_valid %02h dc_rd_valid %02h dc_wr_valid %02h dc_rsp_ready %02h",
                       rz_ready, pm_valid, dc_rd_valid, dc_wr_valid, dc_rsp_ready));
      if (pwr_sw_good === 1'b1 && pwr_sw_en === 1'b1)
        good_cycles++;
      if (good_cycles >= 16)
        clamp_window = 1'b0;
    end
    pwr_en_seen = pwr_sw_en === 1'b1;
  endtask

  // STORE COMMAND PROGRESS
  always @(posedge clk) begin
    if (rst_n && cmd_window && quads_blocked) begin
      case (unblock_kind)
        1: if (fill_rsp_count == TILES)
             quads_blocked = 1'b0;
        2: begin
          if (cmd_running[0] && wb_count == TILES && clear_done_cycle == 0)
            clear_done_cycle = cycle + 256;
          if (clear_done_cycle != 0 && cycle >= clear_done_cycle)
            quads_blocked = 1'b0;
        end
        3: if (wb_count == TILES)
             quads_blocked = 1'b0;
        default: ;
      endcase
    end
  end

  // APB MONITOR
  // apb_pready is 0 from the first pclk edge after presetn falls until the
  // second edge after it rises, when the register file's synchronizer
  // releases. Accesses are sampled at the falling edge.
  int preset_edges;
  int release_edges;
  initial begin
    preset_edges = 0;
    release_edges = 0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges++;
      release_edges = 0;
    end else begin
      preset_edges = 0;
      if (release_edges < 16)
        release_edges++;
    end
  end

  // A presetn pulse may fall between two pclk edges.
  always @(negedge presetn)
    release_edges = 0;

  function automatic bit apb_in_reset();
    return !presetn || release_edges < 2;
  endfunction

  // pclk edges since rst_n rose. A CMD write may wait while the core side is
  // in reset and for a few edges after, until the register file's copy of
  // rst_n releases.
  localparam int CORE_RELEASE_EDGES = 5;
  localparam int CORE_WAIT_LIMIT = 100;
  int core_edges;
  initial
    core_edges = 0;

  always @(posedge pclk) begin
    if (!rst_n)
      core_edges = 0;
    else if (core_edges < 16)
      core_edges++;
  end

  always @(negedge rst_n)
    core_edges = 0;

  always @(negedge pclk) begin
    if (checks_on && ((!presetn && preset_edges >= 1) || (presetn && release_edges < 2)) && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b with the register file in reset", apb_pready));
  end

  // APB DRIVER
  // Requests queue up and run back to back, so that a batch posted together
  // has no idle cycle between accesses. Inputs change a little after the
  // edge and the answer is taken in the middle of the access phase, which
  // keeps the bench free of races with the register file's flops.
  // An access may also start at once, in the middle of a pclk cycle, when
  // apb_start_now is set as it is posted.
  apb_request_t apb_requests [$];
  int apb_posted;
  int apb_done;
  logic [31:0] apb_last_rdata;
  longint unsigned apb_end_cycle;     // core cycle of the edge that ended the last access
  int apb_wait_states;
  int apb_last_waits;
  logic apb_last_error;
  int apb_either_index;               // access whose pslverr may be either value
  bit apb_start_now;
  event apb_kick;

  initial begin
    apb_request_t request;
    logic ready;
    logic error;
    bit in_reset;
    bit core_held;
    apb_posted = 0;
    apb_done = 0;
    apb_wait_states = 0;
    apb_last_waits = 0;
    apb_last_error = 1'b0;
    apb_either_index = -1;
    apb_start_now = 1'b0;
    forever begin
      @(posedge pclk or apb_kick);
      if (apb_start_now)
        apb_start_now = 1'b0;
      else
        #(0.25);
      while (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.addr;
        apb_pwdata = request.data;
        @(posedge pclk);
        #(0.25);
        apb_penable = 1'b1;

        // wait states only while the register file is in reset, or for a
        // CMD write while the core side is
        apb_last_waits = 0;
        forever begin
          @(negedge pclk);
          ready = apb_pready;
          error = apb_pslverr;
          apb_last_rdata = apb_prdata;
          in_reset = apb_in_reset();
          core_held = request.write && request.addr == REG_CMD && core_edges < CORE_RELEASE_EDGES;
          @(posedge pclk);
          apb_end_cycle = cycle;
          #(0.25);
          if (ready === 1'b1)
            break;
          if (!(in_reset && apb_last_waits < 8) && !(core_held && apb_last_waits < CORE_WAIT_LIMIT)) begin
            fail($sformatf("APB %s %03h: apb_pready %b in the access phase after %0d wait states, register file out of reset",
                           request.write ? "write" : "read", request.addr, ready, apb_last_waits));
            break;
          end
          apb_last_waits++;
          apb_wait_states++;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_last_error = error;
        if (error !== request.expect_error && apb_done != apb_either_index)
          fail($sformatf("APB %s %03h data %08h: pslverr %b, expected %b", request.write ? "write" : "read",
                         request.addr, request.data, error, request.expect_error));
        if (request.write && !request.expect_error)
          note_write(request.addr, request.data);
        if (!request.write && request.addr == REG_STATUS)
          check_status_format(apb_last_rdata);
        apb_done++;
      end
    end
  end

  task automatic apb_post(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input bit expect_error);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.expect_error = expect_error;
    apb_requests.push_back(request);
    apb_posted++;
    if (apb_start_now)
      ->apb_kick;
  endtask

  task automatic apb_wait(input int count);
    while (apb_done < count)
      @(posedge pclk);
  endtask

  task automatic note_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      REG_CLEAR_VALUE: shadow_clear_value = data[7:0];
      REG_BIN: shadow_bin = data[15:0];
      REG_FILL_BASE: shadow_fill_base = {data[31:14], 14'd0};
      REG_WB_BASE: shadow_wb_base = {data[31:14], 14'd0};
      default: ;
    endcase
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_post(1'b1, addr, data, expect_error);
    apb_wait(apb_posted);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_post(1'b0, addr, 32'h0, expect_error);
    apb_wait(apb_posted);
    data = apb_last_rdata;
  endtask

  task automatic check_status_format(input logic [31:0] status);
    if (status[31:16] !== 16'd0 || status[7:6] !== 2'd0)
      fail($sformatf("STATUS %08h has reserved bits set", status));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("APB read %03h = %08h, expected %08h", addr, data, value));
  endtask


  task automatic wait_not_busy(input int limit_pclk, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[ST_BUSY])
        break;
      polls++;
      if (polls * 3 > limit_pclk) begin
        fail($sformatf("command still busy after %0d pclk cycles", limit_pclk));
        $finish;
      end
    end
    // the copied bits lag busy by up to four pclk cycles
    repeat (5) @(posedge pclk);
    read_status(status);
  endtask

  task automatic expect_status_bit(input logic [31:0] status, input int bit_index, input bit value,
                                   input string what);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS %08h: %s is %b, expected %b", status, what, status[bit_index], value));
  endtask

  // CORE CYCLES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = 1'b0;
      for (int k = 0; k < SLICES; k++)
        if ((rz_enable[k] && rz_queue[k].size() != 0) || pm_expect[k].size() != 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int k = 0; k < SLICES; k++)
          $display("slice %0d: %0d quads queued, %0d pass masks owed", k, rz_queue[k].size(), pm_expect[k].size());
        fail($sformatf("traffic not drained after %0d cycles", limit));
        $finish;
      end
    end
  endtask

  // PARTNER RESET STATE
  task automatic drop_core_state();
    for (int k = 0; k < SLICES; k++) begin
      pm_expect[k].delete();
      accept_cycle[k].delete();
      owed_addr[k].delete();
      owed_beat[k].delete();
      reads_outstanding[k] = 0;
      pm_held[k] = 1'b0;
    end
    ref_valid = 1'b0;
    quads_blocked = 1'b1;
    cmd_window = 1'b0;
    wb_expected = 1'b0;
    fill_expected = 1'b0;
    l2_allowed = 1'b0;
    bin_known = 1'b0;
    unblock_kind = 0;
    store_valid_expect = 1'b0;
    clamp_window = 1'b0;
    cmd_generation++;
  endtask

  // RESETS
  task automatic both_resets();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    drop_core_state();
    wait_cycles(40);
    checks_on = 1'b1;
    #(0.23);
    presetn = 1'b1;
    shadow_clear_value = '0;
    shadow_bin = '0;
    shadow_fill_base = '0;
    shadow_wb_base = '0;
    wait_cycles(3);
    #(0.41);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    read_status(status);
    if (pwr_sw_good !== 1'b1 && status !== 32'h2)
      fail($sformatf("STATUS %08h before the power-up, expected 00000002", status));
    wait_power_up(status);
    if ((status & ~32'h20) !== 32'h0a)
      fail($sformatf("STATUS %08h after the power-up, expected 0000000a", status));
    if (pwr_sw_en !== 1'b1)
      fail("rail request low after the power-up");
    slices_on_expect = 1'b1;
  endtask

  task automatic wait_power_up(output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[ST_SLICES_ON])
        break;
      polls++;
      if (polls > 400) begin
        fail("slices_on never rose after the core reset");
        $finish;
      end
    end
  endtask

  // rst_n alone, away from clock edges
  task automatic core_reset(input int hold_cycles);
    #(0.29);
    rst_n = 1'b0;
    drop_core_state();
    wait_cycles(hold_cycles);
    #(0.37);
    rst_n = 1'b1;
  endtask

  // presetn alone. The next access starts in the first pclk cycle after
  // the release, at once when start_now is set, else at the next edge.
  task automatic apb_reset(input int hold_pclk, input bit start_now = 1'b0);
    @(posedge pclk);
    #(1.3);
    presetn = 1'b0;
    repeat (hold_pclk) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
    #(0.2);
    apb_start_now = start_now;
    shadow_clear_value = '0;
    shadow_bin = '0;
    shadow_fill_base = '0;
    shadow_wb_base = '0;
  endtask

  // STORE COMMANDS
  task automatic expect_command(input logic [5:0] cmd);
    bit store;
    store = |cmd[2:0];
    cmd_running = cmd;
    bin_next = shadow_bin;
    clear_next = shadow_clear_value;
    if (store || cmd == CMD_BIST) begin
      cmd_window = 1'b1;
      bin_of_old = bin_now;
      ref_old = ref_cur;
      wb_expected = cmd[0];
      wb_base = shadow_wb_base;
      wb_count = 0;
      fill_expected = cmd[1];
      fill_base = shadow_fill_base;
      fill_req_count = 0;
      fill_rsp_count = 0;
      clear_done_cycle = 0;
      for (int t = 0; t < TILES; t++) begin
        wb_seen[t] = 1'b0;
        fill_seen[t] = 1'b0;
      end
      l2_allowed = cmd[0] || cmd[1];
    end
  endtask

  // The slices may still take quads for a few cycles after the CMD write,
  // which belong to the old bin. The model switches images 32 cycles later,
  // well before the shortest command (a clear of 256 cycles) can end.
  task automatic issue_command(input logic [5:0] cmd, input bit expect_quick = 1'b0,
                               input logic [5:0] follow = 6'd0);
    logic [31:0] status;
    int first;
    bit store;
    store = |cmd[2:0];
    expect_command(cmd);

    // CMD, then STATUS and any second command with no idle cycle
    first = apb_posted;
    apb_post(1'b1, REG_CMD, {26'd0, cmd}, 1'b0);
    apb_post(1'b0, REG_STATUS, 32'h0, 1'b0);
    if (follow != 6'd0)
      apb_post(1'b1, REG_CMD, {26'd0, follow}, 1'b1);
    apb_wait(first + 1);
    if (store || cmd == CMD_BIST) begin
      switch_cmd = cmd;
      switch_generation = cmd_generation;
      switch_cycle = cycle + 32;
      switch_pending = 1'b1;
    end
    apb_wait(first + 2);
    status = apb_last_rdata;
    if (!expect_quick)
      expect_status_bit(status, ST_BUSY, 1'b1, "busy right after CMD");
    apb_wait(apb_posted);
  endtask

  logic [5:0] switch_cmd;
  int switch_generation;
  longint unsigned switch_cycle;
  bit switch_pending;

  initial begin
    switch_pending = 1'b0;
    forever begin
      @(posedge clk);
      if (switch_pending && cycle >= switch_cycle) begin
        switch_pending = 1'b0;
        if (switch_generation == cmd_generation)
          switch_images(switch_cmd);
      end
    end
  end

  task automatic switch_images(input logic [5:0] cmd);
    int next_image;
    logic [63:0] word;
    logic [2047:0] samples;
    quads_blocked = 1'b1;
    if (cmd == CMD_BIST) begin
      unblock_kind = 0;
      ref_valid = 1'b0;
      return;
    end
    next_image = 1 - ref_cur;
    if (cmd[1]) begin
      for (int t = 0; t < TILES; t++) begin
        word = l2_read(fill_base + 32'(t * 8));
        samples = word_samples(t[10:0], word, bin_next);
        for (int q = 0; q < lane_count; q++)
          ref_beat[next_image][{t[10:0], q[3:0]}] = samples[128*q +: 128];
        exact_beats[next_image][t] = (word[15:8] == word[23:16] && word[7:0] == word[15:8] && word[55:40] == 16'd0)
                                     ? 16'hffff : 16'h0000;
      end
      forget_residency();
      ref_valid = 1'b1;
      unblock_kind = 1;
    end else if (cmd[2]) begin
      for (int a = 0; a < BEATS; a++)
        ref_beat[next_image][a] = {16{clear_next}};
      for (int t = 0; t < TILES; t++)
        exact_beats[next_image][t] = 16'hffff;
      forget_residency();
      ref_valid = 1'b1;
      unblock_kind = 2;
      if (!cmd[0])
        clear_done_cycle = cycle + 224;
    end else begin
      for (int a = 0; a < BEATS; a++)
        ref_beat[next_image][a] = ref_beat[ref_cur][a];
      exact_after_flush(ref_cur, next_image);
      unblock_kind = ref_valid ? 3 : 0;
    end
    ref_cur = next_image;
  endtask

  task automatic finish_command(input int limit_pclk = 2000);
    logic [31:0] status;
    bit store;
    store = |cmd_running[2:0];
    wait_not_busy(limit_pclk, status);
    expect_status_bit(status, ST_ABORTED, 1'b0, "aborted");
    if (store) begin
      if (cmd_running[1] || cmd_running[2])
        store_valid_expect = 1'b1;
      if (wb_expected && wb_count != TILES)
        fail($sformatf("write-back wrote %0d words", wb_count));
      if (fill_expected && (fill_req_count != TILES || fill_rsp_count != TILES))
        fail($sformatf("fill read %0d words and took %0d", fill_req_count, fill_rsp_count));
      if (dc_bin !== bin_next)
        fail($sformatf("dc_bin %04h after the command, expected %04h", dc_bin, bin_next));
      if (store_valid_expect && quads_blocked && ref_valid)
        fail("command ended before its last store word could be written");
      bin_now = bin_next;
      bin_known = 1'b1;
      dc_bin_seen = dc_bin;
      if (store_valid_expect && ref_valid)
        quads_blocked = 1'b0;
    end
    if (cmd_running == CMD_BIST) begin
      store_valid_expect = 1'b0;
      expect_status_bit(status, ST_BIST_DONE, 1'b1, "bist_done");
      if (status[15:8] !== bist_fail_expect)
        fail($sformatf("BIST failed banks %02h, expected %02h", status[15:8], bist_fail_expect));
    end
    if (cmd_running == CMD_POWER_DOWN && ref_valid)
      exact_after_flush(ref_cur, ref_cur);
    expect_status_bit(status, ST_STORE_VALID, store_valid_expect, "store_valid");
    expect_status_bit(status, ST_SLICES_ON, slices_on_expect, "slices_on");
    cmd_window = 1'b0;
    wb_expected = 1'b0;
    fill_expected = 1'b0;
    l2_allowed = 1'b0;
  endtask

  task automatic run_command(input logic [5:0] cmd, input int limit_pclk = 2000);
    issue_command(cmd);
    finish_command(limit_pclk);
  endtask

  task automatic setup_registers(input logic [7:0] clear_value, input logic [15:0] bin,
                                 input logic [31:0] fill_base_value, input logic [31:0] wb_base_value);
    apb_write(REG_CLEAR_VALUE, {24'd0, clear_value});
    apb_write(REG_BIN, {16'd0, bin});
    apb_write(REG_FILL_BASE, fill_base_value);
    apb_write(REG_WB_BASE, wb_base_value);
  endtask

  // Whole-bin write-back check
  task automatic final_writeback(input logic [31:0] base);
    apb_write(REG_WB_BASE, base);
    run_command(CMD_WRITEBACK, 3000);
    for (int k = 0; k < SLICES; k++)
      if (owed_addr[k].size() != 0)
        fail($sformatf("slice %0d never wrote %0d changed beats", k, owed_addr[k].size()));
  endtask

  // FILL IMAGES
  // Writes a bin's summary words into L2 and the beats of its expanded
  // tiles into the depth cache. Bounds are sometimes left loose, which the
  // specification allows.
  task automatic build_image(input logic [31:0] base, input logic [15:0] bin);
    logic [7:0] tile_base;
    logic [15:0] expanded;
    logic [127:0] beat;
    logic [7:0] value;
    logic [7:0] min_value;
    logic [7:0] max_value;
    logic [7:0] and_mask;
    logic [7:0] or_mask;
    for (int t = 0; t < TILES; t++) begin
      tile_base = pick_value();
      expanded = ($urandom_range(99) < 40) ? 16'd0 : 16'($urandom());
      min_value = tile_base;
      max_value = tile_base;
      and_mask = tile_base;
      or_mask = tile_base;
      for (int q = 0; q < lane_count; q++) begin
        if (expanded[q]) begin
          for (int i = 0; i < lane_count; i++) begin
            value = ($urandom_range(99) < 30) ? tile_base : pick_value();
            beat[8*i +: 8] = value;
            if (value < min_value)
              min_value = value;
            if (value > max_value)
              max_value = value;
            and_mask &= value;
            or_mask |= value;
          end
          dc_mem[{bin, 1'b0, t[10:0], q[3:0]}] = beat;
        end
      end
      if (min_value == max_value) begin
        expanded = 16'd0;
      end else if ($urandom_range(99) < 30) begin
        min_value = min_value - 8'($urandom_range(32'(min_value)));
        max_value = max_value + 8'($urandom_range(32'(8'hff - max_value)));
        and_mask &= 8'($urandom());
        or_mask |= 8'($urandom());
      end
      l2_mem[base[31:3] + 29'(t)] = summary_word(tile_base, min_value, max_value, and_mask, or_mask, expanded);
    end
  endtask

  // QUAD GENERATION
  function automatic logic [7:0] pick_value();
    int r;
    r = $urandom_range(99);
    if (r < 60)
      return 8'($urandom_range(7));
    if (r < 70)
      return 8'hff;
    if (r < 80)
      return 8'hfe;
    return 8'($urandom());
  endfunction

  function automatic logic [10:0] slice_tile(input int k, input int column, input int row);
    logic [5:0] tx;
    logic [4:0] ty;
    tx = {column[3:0], k[1:0]};
    ty = {row[3:0], k[2]};
    return {ty, tx};
  endfunction

  function automatic logic [11:0] random_ops();
    logic [11:0] ops;
    ops[11:9] = 3'($urandom_range(7));
    for (int i = 0; i < 3; i++)
      ops[3*i +: 3] = ($urandom_range(99) < 40) ? 3'd0 : 3'($urandom_range(7));
    return ops;
  endfunction

  function automatic quad_t random_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    int r;
    q.tile = tile;
    q.quad = quad;
    r = $urandom_range(99);
    q.coverage = (r < 50) ? 16'hffff : (r < 95) ? 16'($urandom()) : 16'h0000;
    q.zpass = ($urandom_range(99) < 60) ? 16'hffff : 16'($urandom());
    q.facing = 1'($urandom());
    q.ref_value = pick_value();
    q.rmask = ($urandom_range(99) < 70) ? 8'hff : 8'($urandom());
    r = $urandom_range(99);
    q.wmask = (r < 70) ? 8'hff : (r < 80) ? 8'h00 : 8'($urandom());
    q.front = random_ops();
    q.back = random_ops();
    return q;
  endfunction

  // Random stream with same-beat repeats at gaps of 1 to 20, on tiles of
  // one bank when bank is not negative
  task automatic queue_random(input int k, input int count, input int tiles, input int repeat_pct,
                              input int bank = -1);
    logic [10:0] working [];
    logic [14:0] history [$];
    logic [14:0] pick;
    int gap;
    working = new[tiles];
    for (int i = 0; i < tiles; i++)
      working[i] = (bank < 0) ? slice_tile(k, $urandom_range(15), $urandom_range(15))
                              : tile_in_bank(k, 3'(bank), $urandom_range(31));
    for (int n = 0; n < count; n++) begin
      if (history.size() > 0 && $urandom_range(99) < repeat_pct) begin
        gap = $urandom_range((history.size() < 20) ? history.size() : 20, 1);
        pick = history[history.size() - gap];
      end else begin
        pick = {working[$urandom_range(tiles - 1)], 4'($urandom_range(15))};
      end
      rz_queue[k].push_back(random_quad(pick[14:4], pick[3:0]));
      history.push_back(pick);
      if (history.size() > 20)
        void'(history.pop_front());
    end
  endtask

  function automatic quad_t writer_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    q.tile = tile;
    q.quad = quad;
    q.coverage = 16'hffff;
    q.zpass = 16'hffff;
    q.facing = 1'b1;
    q.ref_value = 8'h00;
    q.rmask = 8'hff;
    q.wmask = 8'hff;
    q.front = {3'd7, 3'd0, 3'd0, 3'd6};
    q.back = 12'h0;
    return q;
  endfunction

  function automatic quad_t reader_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    q = writer_quad(tile, quad);
    q.front = {3'd7, 3'd0, 3'd0, 3'd0};
    return q;
  endfunction

  function automatic quad_t incr_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    q = writer_quad(tile, quad);
    q.front[2:0] = 3'd3;
    return q;
  endfunction

  function automatic quad_t test_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    q = writer_quad(tile, quad);
    q.front = {3'd2, 9'd0};
    return q;
  endfunction

  // Tile number n (0 to 31) of slice k in one store bank
  function automatic logic [10:0] tile_in_bank(input int k, input logic [2:0] bank, input int n);
    logic [3:0] column;
    logic [3:0] row;
    column = {2'(n), bank[1:0] ^ 2'(k)};
    row = {3'(n >> 2), bank[2] ^ k[2]};
    return slice_tile(k, 32'(column), 32'(row));
  endfunction

  task automatic enable_all(input bit on);
    for (int k = 0; k < SLICES; k++)
      rz_enable[k] = on;
  endtask

  task automatic set_partners(input int dc_min, input int dc_max, input int ready_pct, input int gap_pct);
    dc_latency_min = dc_min;
    dc_latency_max = dc_max;
    dc_rd_ready_pct = ready_pct;
    dc_wr_ready_pct = ready_pct;
    dc_rsp_gap_pct = gap_pct;
    pm_ready_pct = ready_pct;
    l2_req_ready_pct = ready_pct;
    l2_rsp_gap_pct = gap_pct;
  endtask

  task automatic start_measure();
    accepted_quads = 0;
    first_accept = 0;
    last_accept = 0;
    for (int k = 0; k < SLICES; k++) begin
      slice_quads[k] = 0;
      slice_bubbles[k] = 0;
    end
    measuring = 1'b1;
  endtask

  // One quad per cycle in every slice, with one bubble allowed for each
  // back-to-back writer of one beat
  task automatic check_slice_rates(input string what);
    int span;
    for (int k = 0; k < slice_count; k++) begin
      span = int'(slice_last[k] - slice_first[k] + 1);
      if (span > slice_quads[k] + slice_bubbles[k])
        fail($sformatf("%s: slice %0d took %0d quads in %0d cycles, %0d allowed with %0d back-to-back writers",
                       what, k, slice_quads[k], span, slice_quads[k] + slice_bubbles[k], slice_bubbles[k]));
    end
  endtask

  function automatic real samples_per_clock();
    if (accepted_quads == 0)
      return 0.0;
    return real'(accepted_quads * 16) / real'(last_accept - first_accept + 1);
  endfunction

  // TESTS
  // Peak load. Each slice owns 32 tiles of the swept area, twice its cache,
  // so every new tile also evicts a dirty one.
  task automatic test_workload();
    quad_t q;
    set_partners(8, 8, 100, 0);
    shape_layers = 3;
    shape_rows = 4;
    shape_columns = 8;
    shape_positions = 16;
    both_resets();
    setup_registers(8'h40, 16'h0001, 32'h0, 32'h0010_0000);
    run_command(CMD_CLEAR);
    for (int layer = 0; layer < shape_layers; layer++)
      for (int row = 0; row < shape_rows; row++)
        for (int column = 0; column < shape_columns; column++)
          for (int k = 0; k < slice_count; k++)
            for (int position = 0; position < shape_positions; position++)
              if (position % 4 != layer % 4) begin
                q = writer_quad(slice_tile(k, column, row), 4'(position));
                rz_queue[k].push_back(q);
              end
    start_measure();
    enable_all(1'b1);
    wait_drained(20000);
    measuring = 1'b0;
    $display("FIGURE samples_per_clock %0.2f", samples_per_clock());
    $display("FIGURE workload_start_ns %0.1f", first_accept_ns);
    $display("FIGURE workload_end_ns %0.1f", last_accept_ns);
    $display("workload: %0d quads in %0d cycles", accepted_quads, last_accept - first_accept + 1);
    final_writeback(32'h0020_0000);
  endtask

  // BACK-PRESSURE
  // In phase p slice k takes pattern k + p on pm_ready, k + p + 3 on
  // dc_rd_ready, k + p + 5 on dc_wr_ready and k + 2p + 1 on its rasterizer
  // offer, so the three ports of a slice differ in every phase and each port
  // meets every pattern. Even phases keep every slice on the tiles of one
  // bank, so that store requests also wait at the spine. The store command
  // after each phase runs with the L2 request port on pattern p. Phase 3 is
  // cut by rst_n alone, with a clear whose access starts as rst_n is
  // released, and phase 5 by a power cycle of the slices.
  task automatic set_patterns(input int phase);
    for (int k = 0; k < SLICES; k++) begin
      pattern[PORT_PM][k] = (k + phase) % PATTERNS;
      pattern[PORT_RD][k] = (k + phase + 3) % PATTERNS;
      pattern[PORT_WR][k] = (k + phase + 5) % PATTERNS;
      pattern[PORT_RZ][k] = (k + 2 * phase + 1) % PATTERNS;
    end
    pattern[PORT_L2][0] = phase % PATTERNS;
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] base;
    logic [15:0] bin;
    set_partners(1, 16, 60, 30);
    rz_gap_pct = 20;
    l2_latency_max = 12;
    both_resets();
    build_image(32'h0040_0000, 16'h0002);
    setup_registers(8'h00, 16'h0002, 32'h0040_0000, 32'h0);
    run_command(CMD_FILL, 4000);
    enable_all(1'b1);
    for (int phase = 0; phase < PATTERNS; phase++) begin
      set_patterns(phase);
      for (int k = 0; k < slice_count; k++)
        queue_random(k, 150, 24, 30, (phase % 2 == 0) ? phase / 2 : -1);

      if (phase == 0) begin
        wait_cycles(300);
        read_status(status);
        expect_status_bit(status, ST_IDLE, 1'b0, "idle in mid-traffic");
      end
      if (phase == 3) begin
        wait_cycles(400);
        core_reset(7);
        apb_start_now = 1'b1;
        issue_command(CMD_CLEAR);
        finish_command(4000);
      end
      if (phase == 5) begin
        wait_cycles(400);
        power_down_up();
      end
      wait_drained(40000);
      if (phase == 0) begin
        wait_cycles(100);
        read_status(status);
        expect_status_bit(status, ST_IDLE, 1'b1, "idle after traffic");
      end

      base = 32'h0800_0000 + 32'(phase) * 32'h0008_0000;
      if (phase % 2) begin
        bin = 16'h0030 + 16'(phase);
        build_image(base + 32'h0004_0000, bin);
        setup_registers(8'h00, bin, base + 32'h0004_0000, base);
        run_command(CMD_WRITEBACK | CMD_FILL, 8000);
      end else begin
        apb_write(REG_WB_BASE, base);
        run_command(CMD_WRITEBACK, 8000);
      end
    end
    check_patterns();
    final_writeback(32'h0880_0000);
  endtask

  // Every port moved under every pattern and stalled under every pattern
  // that can hold ready low, and every port whose partner left reset met a
  // stall on its first transfer.
  task automatic check_patterns();
    string line;
    for (int port = 0; port < PORTS; port++) begin
      line = "";
      for (int kind = 0; kind < PATTERNS; kind++)
        line = {line, $sformatf(" %s %0d/%0d", pattern_names[kind], pattern_moves[port][kind],
                                pattern_waits[port][kind])};
      $display("%s transfers/stalls by pattern:%s", port_names[port], line);
      for (int kind = 0; kind < PATTERNS; kind++) begin
        if (pattern_moves[port][kind] == 0)
          fail($sformatf("%s never moved under the %s pattern", port_names[port], pattern_names[kind]));
        if (port != PORT_RZ && kind != PATTERN_HIGH && pattern_waits[port][kind] == 0)
          fail($sformatf("%s never stalled under the %s pattern", port_names[port], pattern_names[kind]));
      end
    end
    for (int port = 0; port < PORT_RZ; port++) begin
      $display("%s: %0d first transfers after a reset met a stall, of %0d partner resets",
               port_names[port], start_stalls[port], start_arms[port]);
      if (start_stalls[port] != start_arms[port] || start_arms[port] == 0)
        fail($sformatf("%s: %0d of %0d first transfers after a reset met a stall",
                       port_names[port], start_stalls[port], start_arms[port]));
    end
  endtask

  // Same-beat hazards. The pipeline cases come first, slice k running case
  // P(k+1) on its own tiles in one bank, then random streams on two tiles.
  task automatic test_hazard();
    int shifts [] = '{0, -2, -1, 1, 2};
    set_partners(2, 2, 100, 0);
    both_resets();
    build_case_image(32'h0700_0000, 16'h0003, shifts.size());
    setup_registers(8'h00, 16'h0003, 32'h0700_0000, 32'h0740_0000);
    run_command(CMD_FILL, 4000);
    enable_all(1'b1);
    foreach (shifts[round]) begin
      if (round > 0)
        run_command(CMD_WRITEBACK, 3000);
      run_cases(round, shifts[round]);
    end
    run_noop_writer();

    set_partners(1, 16, 100, 0);
    dc_rd_ready_pct = 90;
    dc_wr_ready_pct = 85;
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 1400, 2, 70);
    wait_drained(40000);
    final_writeback(32'h00c0_0000);
  endtask

  // NO-OP WRITER BEHIND A BUFFERED WRITE
  // Quad W's write waits at the port while Y, which may write but fails
  // every sample with sfail KEEP, takes W's beat, and Z then needs W's beat
  // again. W must stay in the writer table until the depth cache takes it,
  // or Z reads the old beat.
  function automatic quad_t noop_writer_quad(input logic [10:0] tile, input logic [3:0] quad);
    quad_t q;
    q = writer_quad(tile, quad);
    q.front = {3'd0, 3'd0, 3'd6, 3'd6};
    return q;
  endfunction

  task automatic run_noop_writer();
    logic [10:0] tile;
    for (int c = 0; c < 80; c++) begin
      for (int k = 0; k < slice_count; k++) begin
        tile = tile_in_bank(k, 3'd5, 20);
        if (c == 0 || c == 40)
          rz_queue[k].push_back(writer_quad(tile, 4'd3));
        if (c == 20)
          rz_queue[k].push_back(noop_writer_quad(tile, 4'd3));
        dc_wr_hold[k] = c < 60;
      end
      @(posedge clk);
    end
    wait_drained(2000);
  endtask

  // PIPELINE CASES
  // T0 and T2 are compacted at 0. T1 has beat 0 at 1 and beat 1 at 255,
  // the saturating top that stands for the model's 3, and every other beat
  // at its base of 1.
  function automatic logic [10:0] case_tile(input int k, input int round, input int index);
    return tile_in_bank(k, 3'd2, 3 * round + index);
  endfunction

  task automatic build_case_image(input logic [31:0] base, input logic [15:0] bin, input int rounds);
    logic [10:0] tile;
    build_image(base, bin);
    for (int round = 0; round < rounds; round++)
      for (int k = 0; k < slice_count; k++) begin
        l2_mem[base[31:3] + 29'(case_tile(k, round, 0))] = summary_word(8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 16'd0);
        l2_mem[base[31:3] + 29'(case_tile(k, round, 2))] = summary_word(8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 16'd0);
        tile = case_tile(k, round, 1);
        l2_mem[base[31:3] + 29'(tile)] = summary_word(8'd1, 8'd1, 8'hff, 8'd1, 8'hff, 16'h0003);
        dc_mem[{bin, 1'b0, tile, 4'd0}] = {16{8'h01}};
        dc_mem[{bin, 1'b0, tile, 4'd1}] = {16{8'hff}};
      end
  endtask

  // Cycle of an event, with every event after the first moved by shift
  function automatic int case_at(input int at, input int shift);
    if (at == 0)
      return 0;
    return (at + shift < 1) ? 1 : at + shift;
  endfunction

  task automatic case_step(input int k, input int c, input int shift, input int round);
    logic [10:0] t0;
    logic [10:0] t1;
    logic [10:0] t2;
    t0 = case_tile(k, round, 0);
    t1 = case_tile(k, round, 1);
    t2 = case_tile(k, round, 2);
    case (k)
      0: begin
        if (c == 0)
          rz_queue[k].push_back(test_quad(t0, 4'd0));
        if (c == case_at(2, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        if (c == case_at(5, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        if (c == case_at(8, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
      end
      1: begin
        if (c == 0)
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        if (c == case_at(1, shift))
          rz_queue[k].push_back(incr_quad(t1, 4'd0));
      end
      2: begin
        if (c == 0)
          rz_queue[k].push_back(incr_quad(t1, 4'd0));
        if (c == case_at(2, shift))
          rz_queue[k].push_back(incr_quad(t1, 4'd1));
        dc_rd_hold[k] = c >= case_at(5, shift) && c < case_at(5, shift) + 6;
      end
      3: begin
        if (c == 0)
          rz_queue[k].push_back(test_quad(t1, 4'd1));
        if (c == case_at(2, shift))
          rz_queue[k].push_back(test_quad(t1, 4'd0));
        pm_stall[k] = c >= case_at(10, shift) && c < case_at(10, shift) + 6;
      end
      4: begin
        if (c == 0)
          rz_queue[k].push_back(test_quad(t0, 4'd0));
        if (c == case_at(1, shift))
          rz_queue[k].push_back(test_quad(t0, 4'd0));
        if (c == case_at(3, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        if (c == case_at(4, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd1));
        dc_wr_hold[k] = c >= case_at(12, shift) && c < case_at(12, shift) + 6;
      end
      5: begin
        // fillers keep every other entry busy, so that T2 evicts T0
        if (c == 0)
          rz_queue[k].push_back(incr_quad(t0, 4'd1));
        if (c == case_at(2, shift))
          rz_queue[k].push_back(test_quad(t1, 4'd1));
        for (int n = 0; n < MIN_ENTRIES - 2; n++)
          if (c == case_at(3, shift) + n)
            rz_queue[k].push_back(reader_quad(tile_in_bank(k, 3'd6, (MIN_ENTRIES - 2) * round + n), 4'(n)));
        if (c == case_at(9, shift))
          rz_queue[k].push_back(incr_quad(t2, 4'd0));
        if (c == case_at(10, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        pm_stall[k] = c == case_at(10, shift);
        dc_wr_hold[k] = c >= case_at(10, shift) && c < case_at(10, shift) + 2;
      end
      6: begin
        if (c == 0)
          rz_queue[k].push_back(incr_quad(t0, 4'd0));
        if (c == case_at(1, shift))
          rz_queue[k].push_back(incr_quad(t1, 4'd0));
        if (c == case_at(9, shift))
          rz_queue[k].push_back(incr_quad(t1, 4'd0));
        pm_stall[k] = c >= case_at(10, shift) && c < case_at(10, shift) + 5;
        dc_wr_hold[k] = pm_stall[k];
        dc_rd_hold[k] = c >= case_at(13, shift) && c < case_at(13, shift) + 2;
      end
      default: begin
        if (c == 0)
          rz_queue[k].push_back(test_quad(t0, 4'd0));
        if (c == case_at(1, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd1));
        if (c == case_at(7, shift))
          rz_queue[k].push_back(incr_quad(t0, 4'd1));
        pm_stall[k] = c >= case_at(11, shift) && c < case_at(11, shift) + 8;
        dc_wr_hold[k] = pm_stall[k];
        dc_rd_hold[k] = pm_stall[k];
      end
    endcase
  endtask

  task automatic expect_case_beat(input int k, input logic [10:0] tile, input logic [3:0] quad,
                                  input logic [7:0] value);
    if (ref_beat[ref_cur][{tile, quad}] != {16{value}})
      fail($sformatf("case P%0d: tile %03h quad %0d holds %032h in the reference, expected %02h in every sample",
                     k + 1, tile, quad, ref_beat[ref_cur][{tile, quad}], value));
  endtask

  task automatic run_cases(input int round, input int shift);
    for (int c = 0; c < 40; c++) begin
      for (int k = 0; k < slice_count; k++)
        case_step(k, c, shift, round);
      @(posedge clk);
    end
    wait_drained(2000);
    expect_case_beat(0, case_tile(0, round, 0), 4'd0, 8'd3);
    expect_case_beat(1, case_tile(1, round, 0), 4'd0, 8'd1);
    expect_case_beat(1, case_tile(1, round, 1), 4'd0, 8'd2);
    expect_case_beat(2, case_tile(2, round, 1), 4'd0, 8'd2);
    expect_case_beat(2, case_tile(2, round, 1), 4'd1, 8'hff);
    expect_case_beat(4, case_tile(4, round, 0), 4'd0, 8'd1);
    expect_case_beat(4, case_tile(4, round, 0), 4'd1, 8'd1);
    expect_case_beat(5, case_tile(5, round, 0), 4'd0, 8'd1);
    expect_case_beat(5, case_tile(5, round, 0), 4'd1, 8'd1);
    expect_case_beat(6, case_tile(6, round, 1), 4'd0, 8'd3);
    expect_case_beat(7, case_tile(7, round, 0), 4'd1, 8'd2);
  endtask

  // Large primitive over 4x2 blocks
  task automatic test_sweep();
    quad_t q;
    real rate;
    longint unsigned mask_reads [SLICES];
    set_partners(1, 16, 100, 0);
    shape_rows = 8;
    shape_columns = 16;
    shape_positions = 8;
    both_resets();
    setup_registers(8'hc3, 16'h0004, 32'h0, 32'h0);
    run_command(CMD_CLEAR);

    // A quarter of the tiles take two inverts in a row on one beat, then
    // inverts at a distance of two quads on two more beats, which leaves
    // them dirty but uniform. Half are only read, so their store words must
    // survive the eviction unchanged.
    for (int row = 0; row < shape_rows; row++)
      for (int column = 0; column < shape_columns; column++)
        for (int k = 0; k < slice_count; k++)
          for (int position = 0; position < shape_positions; position++) begin
            q = random_quad(slice_tile(k, column, row), 4'(position * 2 + (row % 2)));
            q.coverage = (position == 0) ? 16'h00ff : 16'hffff;
            case ((column + row + k) % 4)
              0, 2: q.wmask = 8'h00;
              1: begin
                if (position < 6) begin
                  q = writer_quad(q.tile, 4'(((position < 2) ? 0 : (position % 2) ? 4 : 2) + (row % 2)));
                  q.front[2:0] = 3'd5;
                end else begin
                  q.wmask = 8'h00;
                end
              end
              default: ;
            endcase
            rz_queue[k].push_back(q);
          end
    start_measure();
    enable_all(1'b1);
    wait_drained(20000);
    measuring = 1'b0;
    rate = samples_per_clock();
    $display("sweep: %0d quads in %0d cycles, %0.2f samples per clock",
             accepted_quads, last_accept - first_accept + 1, rate);
    check_slice_rates("sweep");

    // BACK-TO-BACK MISSES
    // The flush of the next command leaves every entry free. Each slice then
    // misses on four new tiles in four cycles and hits on them while their
    // fills return, four times over. A victim must be ready in every cycle
    // of a run of misses, whichever entry the miss before it took.
    apb_write(REG_CLEAR_VALUE, 32'h84);
    issue_command(CMD_WRITEBACK | CMD_CLEAR);
    finish_command(4000);
    start_measure();
    for (int group = 0; group < 4; group++)
      for (int k = 0; k < slice_count; k++)
        for (int n = 0; n < 16; n++)
          rz_queue[k].push_back(reader_quad(slice_tile(k, 4 * group + n % 4, shape_rows + group), 4'(n)));
    wait_drained(4000);
    measuring = 1'b0;
    check_slice_rates("back-to-back misses");

    // EXACT BOUNDS
    // After the clear to 84, one sample of one beat of each tile is replaced.
    // In the first eight rows it goes below 84 in even tiles and above it in
    // odd ones, to 00 and ff in rows 0 and 1, so that every bit of every
    // beat's bounds moves the tile's. In the last eight rows it stays within
    // the two low bits of 84, so every bit from bit 2 up is common to all
    // samples and the write-back's AND and OR masks must keep it. The lane,
    // the beat and the value vary, so the beat and tile reductions and the
    // copy to the write-back register see the extreme at every position, and
    // the write-back must carry it exactly.
    for (int n = 0; n < 2 * shape_columns * shape_rows; n++)
      for (int k = 0; k < slice_count; k++) begin
        q = writer_quad(slice_tile(k, n % shape_columns, n / shape_columns), 4'(n + n / 16));
        q.coverage = 16'(1 << ((n + 5 * k + n / 16) % 16));
        q.front = {3'd7, 6'd0, 3'd2};
        if (n >= shape_columns * shape_rows)
          q.ref_value = 8'h84 + 8'($urandom_range(3, 1));
        else if (n % 2)
          q.ref_value = (n < 2 * shape_columns) ? 8'hff : 8'h84 + 8'($urandom_range(123, 1));
        else
          q.ref_value = (n < 2 * shape_columns) ? 8'h00 : 8'h40 + 8'($urandom_range(63));
        rz_queue[k].push_back(q);
      end
    wait_drained(4000);
    apb_write(REG_WB_BASE, 32'h0100_0000);
    run_command(CMD_WRITEBACK | CMD_CLEAR, 4000);

    // BOUNDS IN EVERY ENTRY
    // A power-down flushes every entry, so a slice's next eight tiles take its
    // eight entries. In round r each of them gets 00 and ff in beat r, which
    // then alone holds the tile's bounds. Over sixteen rounds every bit of
    // every beat's bounds in every entry reaches the final write-back.
    for (int round = 0; round < lane_count; round++) begin
      for (int i = 0; i < MIN_ENTRIES; i++)
        for (int k = 0; k < slice_count; k++)
          for (int high = 0; high < 2; high++) begin
            q = writer_quad(slice_tile(k, (MIN_ENTRIES * round + i) % shape_columns,
                                       (MIN_ENTRIES * round + i) / shape_columns), 4'(round));
            q.coverage = 16'(1 << ((i + 8 * high + k) % 16));
            q.front = {3'd7, 6'd0, 3'd2};
            q.ref_value = high ? 8'hff : 8'h00;
            rz_queue[k].push_back(q);
          end
      wait_drained(2000);
      power_down_up();
    end

    // MASKS AFTER A MERGE
    // Slice k fills a tile whose samples all have bit k set and one whose
    // samples all have it clear, both with min 00 and max ff, so that only
    // the AND and OR masks decide a compare under read mask 1 << k. A write
    // to beat 0 merges into each entry, and a quad on beat 5 that keeps every
    // value must then still be decided from the masks, with no read.
    build_image(32'h0180_0000, 16'h0012);
    for (int k = 0; k < slice_count; k++) begin
      mask_tile(32'h0180_0000, 16'h0012, mask_set_tile(k), 8'(1 << k), 1'b1);
      mask_tile(32'h0180_0000, 16'h0012, mask_clear_tile(k), 8'(1 << k), 1'b0);
    end
    setup_registers(8'h00, 16'h0012, 32'h0180_0000, 32'h01c0_0000);
    run_command(CMD_WRITEBACK | CMD_FILL, 4000);
    for (int k = 0; k < slice_count; k++) begin
      q = writer_quad(mask_set_tile(k), 4'd0);
      q.front[2:0] = 3'd2;
      q.ref_value = 8'($urandom()) | 8'(1 << k);
      rz_queue[k].push_back(q);
      q = writer_quad(mask_clear_tile(k), 4'd0);
      q.front[2:0] = 3'd2;
      q.ref_value = 8'($urandom()) & ~8'(1 << k);
      rz_queue[k].push_back(q);
    end
    wait_drained(2000);
    for (int k = 0; k < slice_count; k++) begin
      mask_reads[k] = slice_reads[k];
      q = test_quad(mask_set_tile(k), 4'd5);
      q.ref_value = 8'(1 << k);
      q.rmask = 8'(1 << k);
      q.zpass = 16'($urandom());
      rz_queue[k].push_back(q);
      q = test_quad(mask_clear_tile(k), 4'd5);
      q.rmask = 8'(1 << k);
      q.zpass = 16'($urandom());
      rz_queue[k].push_back(q);
    end
    wait_drained(2000);
    for (int k = 0; k < slice_count; k++)
      if (slice_reads[k] != mask_reads[k])
        fail($sformatf("slice %0d read %0d beats for quads that its AND and OR masks decide",
                       k, slice_reads[k] - mask_reads[k]));
    final_writeback(32'h0140_0000);
  endtask

  function automatic logic [10:0] mask_set_tile(input int k);
    return slice_tile(k, 13, 14);
  endfunction

  function automatic logic [10:0] mask_clear_tile(input int k);
    return slice_tile(k, 14, 14);
  endfunction

  // Every beat expanded, with the bit set or clear in every sample
  task automatic mask_tile(input logic [31:0] base, input logic [15:0] bin, input logic [10:0] tile,
                           input logic [7:0] bit_mask, input bit set);
    logic [127:0] beat;
    for (int q = 0; q < lane_count; q++) begin
      for (int i = 0; i < lane_count; i++)
        beat[8*i +: 8] = set ? (8'($urandom()) | bit_mask) : (8'($urandom()) & ~bit_mask);
      dc_mem[{bin, 1'b0, tile, q[3:0]}] = beat;
    end
    l2_mem[base[31:3] + 29'(tile)] = set ? summary_word(bit_mask, 8'h00, 8'hff, bit_mask, 8'hff, 16'hffff)
                                         : summary_word(8'h00, 8'h00, 8'hff, 8'h00, ~bit_mask, 16'hffff);
  endtask

  // One slice at a time holds quads behind a stalled pass-mask port while
  // the others are empty. STATUS must not read idle, and a write-back issued
  // then must wait for that slice's flush.
  task automatic test_flush();
    logic [31:0] status;
    set_partners(1, 8, 100, 0);
    both_resets();
    setup_registers(8'h06, 16'h0010, 32'h0, 32'h0500_0000);
    run_command(CMD_CLEAR);
    for (int k = 0; k < slice_count; k++) begin
      queue_random(k, 60, 20, 20);
      pm_stall[k] = 1'b1;
      rz_enable[k] = 1'b1;
      wait_cycles(80);
      read_status(status);
      expect_status_bit(status, ST_IDLE, 1'b0, "idle with one slice stalled");
      issue_command(CMD_WRITEBACK);
      wait_cycles(300);
      if (pm_valid[k] !== 1'b1)
        fail($sformatf("slice %0d holds no pass mask behind its stalled port", k));
      if (wb_count != 0)
        fail($sformatf("write-back wrote %0d words while slice %0d still held quads", wb_count, k));
      pm_stall[k] = 1'b0;
      finish_command(3000);
      wait_drained(4000);
      rz_enable[k] = 1'b0;
    end

    // Sparse traffic, so that a slice is often empty as a flush begins and
    // a quad may arrive in the cycle it does
    rz_gap_pct = 94;
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 160, 8, 20);
    enable_all(1'b1);
    for (int n = 0; n < 6; n++) begin
      wait_cycles($urandom_range(300, 100));
      issue_command(CMD_WRITEBACK);
      finish_command(3000);
    end
    wait_drained(20000);
    rz_gap_pct = 0;
    test_flush_edge();
    final_writeback(32'h0540_0000);
  endtask

  // QUAD AT THE FLUSH EDGE
  // POWER_DOWN raises the slices' flush a few cycles after its CMD write. A
  // lone quad reaches each idle slice in the last cycle that rz_ready is
  // high, so the slice takes it as its flush begins, and the flush must wait
  // for it. The quad expands a new beat of the tile that the slice's first
  // entry holds dirty, and the store keeps its summary through the power
  // cycle, so the final write-back shows a summary that the flush left
  // behind. The push time that meets the edge is learnt from rz_ready
  // falling, and rounds go on until every slice has met it.
  function automatic quad_t edge_quad(input int k, input int round, input bit prime);
    quad_t q;
    q = writer_quad(slice_tile(k, 6, 12), prime ? 4'd3 : 4'(4 + round));
    q.coverage = 16'(1 << ((k + round + 32'(prime)) % 16));
    q.front[2:0] = 3'd3;
    return q;
  endfunction

  task automatic power_cycle(input int round, input int offset [SLICES], input bit push [SLICES]);
    bit pushed [SLICES];
    int first;
    longint unsigned start;
    for (int k = 0; k < SLICES; k++) begin
      pushed[k] = !push[k];
      edge_take[k] = 0;
      edge_fall[k] = 0;
    end
    slices_on_expect = 1'b0;
    first = apb_posted;
    fork
      issue_command(CMD_POWER_DOWN);
      begin
        wait (apb_done > first);
        start = apb_end_cycle;
        edge_start = start;
        edge_watch = 1'b1;
        for (int c = 0; c < 32; c++) begin
          for (int k = 0; k < slice_count; k++)
            if (!pushed[k] && longint'(cycle) >= longint'(start) + offset[k]) begin
              rz_queue[k].push_back(edge_quad(k, round, 1'b0));
              pushed[k] = 1'b1;
            end
          @(posedge clk);
          #(0.1);
        end
      end
    join
    finish_command(2000);
    edge_watch = 1'b0;
    slices_on_expect = 1'b1;
    run_command(CMD_POWER_UP);
  endtask

  task automatic power_down_up();
    int offset [SLICES];
    bit push [SLICES];
    for (int k = 0; k < SLICES; k++) begin
      offset[k] = 0;
      push[k] = 1'b0;
    end
    power_cycle(0, offset, push);
  endtask

  task automatic test_flush_edge();
    int spread [] = '{0, -1, 1, -2, 2, -3, 3, 4};
    int offset [SLICES];
    bit met [SLICES];
    bit tried [SLICES];
    int guess;
    bit learnt;
    int waiting;
    int latency;
    int rounds;
    guess = 4;
    learnt = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      met[k] = 1'b0;
      tried[k] = 1'b0;
      offset[k] = 0;
    end

    // empty caches, so that each slice's next miss takes its first entry
    power_down_up();

    for (rounds = 0; rounds < 12; rounds++) begin
      waiting = 0;
      for (int k = 0; k < slice_count; k++)
        if (!met[k])
          waiting++;
      if (waiting == 0)
        break;

      for (int k = 0; k < slice_count; k++)
        rz_queue[k].push_back(edge_quad(k, rounds, 1'b1));
      wait_drained(2000);
      wait_cycles(30);

      waiting = 0;
      for (int k = 0; k < slice_count; k++) begin
        tried[k] = !met[k];
        offset[k] = met[k] ? 0 : guess + (learnt ? 0 : spread[waiting]);
        if (!met[k])
          waiting++;
      end
      power_cycle(rounds, offset, tried);
      wait_drained(2000);

      // A quad taken while rz_ready was still high gives the push-to-take
      // latency, from which the next push time follows. All slices then try
      // that time, and they spread around it again after a miss.
      latency = -1;
      waiting = 0;
      for (int k = 0; k < slice_count; k++) begin
        if (tried[k] && edge_take[k] != 0 && edge_take[k] + 1 == edge_fall[k])
          met[k] = 1'b1;
        if (tried[k] && edge_take[k] != 0 && edge_take[k] < edge_fall[k])
          latency = int'(edge_take[k] - edge_start) - offset[k];
        if (tried[k] && !met[k])
          waiting++;
      end
      $display("flush edge round %0d: rz_ready fell %0d cycles after the CMD write, %0d slices left",
               rounds, int'(edge_fall[0] - edge_start), waiting);
      if (latency >= 0)
        guess = int'(edge_fall[0] - edge_start) - 1 - latency;
      else if (!learnt)
        guess -= 4;
      learnt = latency >= 0 && !(learnt && waiting != 0);
    end
    for (int k = 0; k < slice_count; k++)
      if (!met[k])
        fail($sformatf("slice %0d never took a quad in the cycle its flush began", k));
  endtask

  // Bank storm. Every slice first misses on 32 tiles of one bank with quads
  // that only read, so that each slice always has a store read waiting
  // there. Round robin lets a request wait for at most one grant to each
  // other requester, so every slice gets a pass mask in every round of
  // grants. Then every slice sweeps the tiles of one bank with an invert
  // pair on one beat of each tile, which leaves them dirty but uniform.
  task automatic test_storm();
    quad_t q;
    logic [10:0] tile;
    logic [2:0] bank;
    set_partners(2, 6, 100, 0);
    both_resets();
    setup_registers(8'hc3, 16'h0011, 32'h0, 32'h05c0_0000);
    run_command(CMD_CLEAR);

    // ROUND ROBIN
    bank = 3'($urandom_range(7));
    for (int n = 0; n < 32; n++)
      for (int k = 0; k < slice_count; k++)
        rz_queue[k].push_back(reader_quad(tile_in_bank(k, bank, n), 4'(n)));
    for (int k = 0; k < SLICES; k++)
      last_mask_cycle[k] = 0;
    fair_gap_limit = FAIR_GAP;
    fair_gap_max = 0;
    fair_check = 1'b1;
    enable_all(1'b1);
    wait_drained(10000);
    fair_check = 1'b0;
    $display("storm: longest gap between pass masks %0d cycles", fair_gap_max);

    // WRITERS ON ONE BANK
    bank = 3'($urandom_range(7));
    for (int pass = 0; pass < shape_layers; pass++)
      for (int index = 0; index < shape_tiles; index++)
        for (int k = 0; k < slice_count; k++) begin
          tile[10:8] = 3'(index / 4);
          tile[7] = bank[2] ^ k[2];
          tile[6] = k[2];
          tile[5:4] = 2'(index % 4);
          tile[3:2] = bank[1:0] ^ k[1:0];
          tile[1:0] = k[1:0];
          if (slice_of(tile) != k || {tile[7] ^ tile[6], tile[3:2] ^ tile[1:0]} != bank)
            fail($sformatf("storm tile %03h is not in slice %0d and bank %0d", tile, k, bank));
          q = writer_quad(tile, 4'(pass));
          q.front[2:0] = 3'd5;
          rz_queue[k].push_back(q);
          q = random_quad(tile, 4'(8 + pass));
          q.wmask = 8'h00;
          rz_queue[k].push_back(q);
          q = writer_quad(tile, 4'(pass));
          q.front[2:0] = 3'd5;
          rz_queue[k].push_back(q);
        end
    wait_drained(40000);

    // TAKEBACK (M2)
    // After a flush, slice 0 writes T0, then misses on enough tiles of one
    // bank to make T0 the victim, and sends a quad on T0 while its write-back
    // waits behind the reads. The other slices keep that bank busy.
    for (int round = 0; round < 4; round++)
      takeback_round(bank ^ 3'd4, (round == 3) ? 32 : (round == 2) ? 16 : 8, (round == 1) ? 3 : 0);

    // LATE WRITE-BACK AT A FLUSH (M1)
    // Every slice leaves word k of bank 0 dirty, T0 in slice 0, so that
    // eight write-backs queue at one bank as the flush ends.
    for (int round = 0; round < 3; round++) begin
      build_image(32'h0600_0000 + 32'(round) * 32'h0004_0000, 16'h0020 + 16'(round));
      setup_registers(8'h00, 16'h0020 + 16'(round), 32'h0600_0000 + 32'(round) * 32'h0004_0000, 32'h0680_0000);
      for (int k = 0; k < slice_count; k++)
        rz_queue[k].push_back(incr_quad(tile_in_bank(k, 3'd0, 0), 4'(round)));
      if (round < 2)
        wait_drained(2000);
      else
        wait_cycles(3);
      issue_command((round == 0) ? CMD_FILL : (CMD_WRITEBACK | CMD_FILL));
      finish_command(5000);
      wait_drained(2000);
    end

    // ROUND ROBIN ACROSS IDLE CYCLES
    // With the caches emptied by a write-back, slice 3 alone misses at one
    // bank. Once the bank has been idle, slices 0 and 7 miss there in the
    // same cycle. The grant after slice 3's goes to slice 7, so its pass mask
    // leaves first. Every bank is tried in turn.
    run_command(CMD_WRITEBACK, 3000);
    for (int b = 0; b < bank_count; b++) begin
      rz_queue[3].push_back(reader_quad(tile_in_bank(3, 3'(b), 30), 4'(b)));
      wait_drained(500);
      wait_cycles(20);
      rz_queue[0].push_back(reader_quad(tile_in_bank(0, 3'(b), 30), 4'(b)));
      rz_queue[7].push_back(reader_quad(tile_in_bank(7, 3'(b), 30), 4'(b)));
      wait_drained(500);
      if (last_mask_cycle[7] >= last_mask_cycle[0])
        fail($sformatf("bank %0d: after slice 3, slice 0 was served at cycle %0d and slice 7 at cycle %0d",
                       b, last_mask_cycle[0], last_mask_cycle[7]));
    end
    final_writeback(32'h06c0_0000);
  endtask

  task automatic takeback_round(input logic [2:0] bank, input int misses, input int gap);
    logic [10:0] first_tile;
    run_command(CMD_WRITEBACK, 3000);
    first_tile = tile_in_bank(0, bank ^ 3'd1, misses);
    rz_queue[0].push_back(incr_quad(first_tile, 4'd0));
    wait_drained(500);
    for (int k = 1; k < slice_count; k++)
      for (int n = 0; n < 24; n++)
        rz_queue[k].push_back(reader_quad(tile_in_bank(k, bank, n), 4'(n)));
    for (int n = 0; n < misses; n++)
      rz_queue[0].push_back(reader_quad(tile_in_bank(0, bank, n), 4'(n)));
    for (int n = 0; n < gap; n++)
      rz_queue[0].push_back(reader_quad(tile_in_bank(0, bank, misses - 1), 4'd5));
    rz_queue[0].push_back(incr_quad(first_tile, 4'd0));
    wait_drained(4000);
  endtask

  // Bin change with quads offered
  task automatic test_bins();
    logic [31:0] status;
    set_partners(1, 12, 80, 10);
    both_resets();
    setup_registers(8'h03, 16'h0001, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 1500, 20, 20);
    enable_all(1'b1);
    wait_cycles(400);
    build_image(32'h0140_0000, 16'h0002);
    setup_registers(8'h00, 16'h0002, 32'h0140_0000, 32'h0180_0000);
    issue_command(CMD_WRITEBACK | CMD_FILL);
    finish_command(4000);
    wait_drained(40000);
    final_writeback(32'h01c0_0000);
  endtask

  // Miss against hit latency
  task automatic measure_pair(input bit dirty, input int serial);
    longint unsigned hit_latency;
    longint unsigned miss_latency;
    logic [10:0] hit_tile;
    logic [10:0] miss_tile;
    hit_tile = slice_tile(0, 14, 8 + serial);
    miss_tile = slice_tile(0, 15, 8 + serial);
    rz_queue[0].push_back(dirty ? writer_quad(hit_tile, 4'd0) : reader_quad(hit_tile, 4'd0));
    wait_drained(200);
    wait_cycles(40);
    rz_queue[0].push_back(dirty ? writer_quad(hit_tile, 4'd5) : reader_quad(hit_tile, 4'd5));
    wait_drained(200);
    hit_latency = last_latency[0];
    wait_cycles(40);
    rz_queue[0].push_back(dirty ? writer_quad(miss_tile, 4'd5) : reader_quad(miss_tile, 4'd5));
    wait_drained(200);
    miss_latency = last_latency[0];
    wait_cycles(40);
    $display("miss latency (%s victim): hit %0d cycles, miss %0d cycles", dirty ? "dirty" : "clean",
             hit_latency, miss_latency);
    if (miss_latency > hit_latency + 7)
      fail($sformatf("miss latency %0d exceeds hit latency %0d by more than 7", miss_latency, hit_latency));
  endtask

  task automatic test_miss();
    set_partners(4, 4, 100, 0);
    shape_tiles = 40;
    shape_pairs = 4;
    both_resets();
    setup_registers(8'h00, 16'h0005, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    rz_enable[0] = 1'b1;

    // dirty victims
    for (int i = 0; i < shape_tiles; i++)
      rz_queue[0].push_back(writer_quad(slice_tile(0, i % 16, i / 16), 4'd1));
    wait_drained(2000);
    wait_cycles(40);
    for (int serial = 0; serial < shape_pairs; serial++)
      measure_pair(1'b1, serial);

    // clean victims, after a flush has cleaned every entry
    final_writeback(32'h0200_0000);
    for (int i = 0; i < shape_tiles; i++)
      rz_queue[0].push_back(reader_quad(slice_tile(0, i % 16, 4 + i / 16), 4'd1));
    wait_drained(2000);
    wait_cycles(40);
    for (int serial = 0; serial < shape_pairs; serial++)
      measure_pair(1'b0, 4 + serial);
    final_writeback(32'h0240_0000);
  endtask

  // Core reset alone
  task automatic expect_after_core_reset();
    logic [31:0] status;
    repeat (6) @(posedge pclk);
    wait_power_up(status);
    repeat (6) @(posedge pclk);
    read_status(status);
    if ((status & ~32'h20) !== 32'h0a)
      fail($sformatf("STATUS %08h after rst_n alone, expected 0000000a", status));
  endtask

  // A CMD write while rst_n is held either ends with pslverr and starts
  // nothing, or is taken and runs once rst_n is released. The write starts
  // delay_cycles into the reset, or, with lead_ns above 0, its third pclk
  // edge, where it ends without wait states, falls lead_ns before rst_n rises.
  // rst_n is held about 300 ns either way.
  int core_write_delays [] = '{2, 5, 8, 12};
  real core_write_leads [] = '{0.4, 1.5, 2.8};

  task automatic forget_command();
    cmd_window = 1'b0;
    wb_expected = 1'b0;
    fill_expected = 1'b0;
    l2_allowed = 1'b0;
    unblock_kind = 0;
    quads_blocked = 1'b1;
    switch_pending = 1'b0;
  endtask

  task automatic command_in_core_reset(input int delay_cycles, input real lead_ns);
    logic [31:0] status;
    int first;
    bit refused;
    int waits;
    string when;
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 80, 6, 30);
    wait_cycles(60);

    #(0.29);
    rst_n = 1'b0;
    drop_core_state();
    expect_command(CMD_CLEAR);
    first = apb_posted;
    apb_either_index = first;
    if (lead_ns > 0.0) begin
      when = $sformatf("%.1f ns before rst_n rose", lead_ns);
      repeat (27) @(posedge pclk);
      #(1.0);
      apb_post(1'b1, REG_CMD, {26'd0, CMD_CLEAR}, 1'b0);
      repeat (3) @(posedge pclk);
      #(lead_ns);
      rst_n = 1'b1;
      apb_wait(first + 1);
    end else begin
      when = $sformatf("%0d clk cycles into rst_n", delay_cycles);
      wait_cycles(delay_cycles);
      #(0.2);
      apb_start_now = 1'b1;
      apb_post(1'b1, REG_CMD, {26'd0, CMD_CLEAR}, 1'b0);
      fork
        begin
          #(300.0);
          rst_n = 1'b1;
        end
        apb_wait(first + 1);
      join
    end
    refused = apb_last_error;
    waits = apb_last_waits;
    apb_either_index = -1;

    // refused: nothing runs, and the quads stay held off until a later clear
    if (refused) begin
      $display("CMD CLEAR written %s: pslverr after %0d wait states", when, waits);
      forget_command();
      read_status(status);
      expect_status_bit(status, ST_BUSY, 1'b0, "busy after a refused CMD");
      wait_power_up(status);
      wait_cycles(400);
      read_status(status);
      if (status[ST_BUSY] || !status[ST_ABORTED] || status[ST_STORE_VALID])
        fail($sformatf("CMD CLEAR written %s ended with pslverr, then STATUS %08h", when, status));
      run_command(CMD_CLEAR);
      wait_drained(20000);
      return;
    end

    // taken: it must run after the release
    switch_images(CMD_CLEAR);
    wait_not_busy(3000, status);
    if (status[ST_ABORTED] || !status[ST_STORE_VALID]) begin
      fail($sformatf("CMD CLEAR written %s ended without error after %0d wait states and never ran: STATUS %08h once busy fell",
                     when, waits, status));
      forget_command();
      wait_power_up(status);
      run_command(CMD_CLEAR);
    end else begin
      $display("CMD CLEAR written %s: taken after %0d wait states and run", when, waits);
      finish_command(3000);
    end
    wait_drained(20000);
  endtask

  // A CMD write in the first pclk cycle after a long rst_n is taken and runs.
  task automatic command_after_core_reset(input bit start_now);
    int waits;
    string start;
    start = start_now ? "at once" : "from the next edge";
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 80, 6, 30);
    wait_cycles(60);
    core_reset(300);
    if (start_now)
      #(0.2);
    apb_start_now = start_now;
    waits = apb_wait_states;
    issue_command(CMD_CLEAR);
    $display("CMD CLEAR in the first pclk cycle after rst_n rose, %s: %0d wait states",
             start, apb_wait_states - waits);
    finish_command(3000);
    wait_drained(20000);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    set_partners(1, 16, 70, 20);
    both_resets();
    setup_registers(8'h01, 16'h0006, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 1200, 12, 30);
    enable_all(1'b1);
    wait_cycles(600);

    // mid-traffic: quads stay offered and must not be taken until a fill
    core_reset(7);
    read_status(status);
    expect_after_core_reset();
    wait_cycles(300);

    // mid-fill
    build_image(32'h0280_0000, 16'h0007);
    setup_registers(8'h01, 16'h0007, 32'h0280_0000, 32'h0);
    l2_req_ready_pct = 50;
    issue_command(CMD_FILL);
    while (fill_rsp_count < 300)
      wait_cycles(1);
    core_reset(5);
    expect_after_core_reset();
    wait_cycles(600);
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b0, "busy after a cut fill");
    expect_status_bit(status, ST_STORE_VALID, 1'b0, "store_valid after a cut fill");

    // a new command is taken, and only then the quads
    setup_registers(8'h09, 16'h0008, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    wait_drained(40000);

    // CMD writes while rst_n is held, early in the reset and just before its end
    foreach (core_write_delays[i]) begin
      command_in_core_reset(core_write_delays[i], 0.0);
      if (i < core_write_leads.size())
        command_in_core_reset(0, core_write_leads[i]);
    end

    // CMD in the first pclk cycle after rst_n rises
    command_after_core_reset(1'b1);
    command_after_core_reset(1'b0);
    final_writeback(32'h02c0_0000);
  endtask

  // APB reset alone
  task automatic expect_reset_registers();
    apb_expect(REG_CLEAR_VALUE, 32'h0);
    apb_expect(REG_BIN, 32'h0);
    apb_expect(REG_FILL_BASE, 32'h0);
    apb_expect(REG_WB_BASE, 32'h0);
  endtask

  // Both resets pulsed for at most one pclk period, with a command waiting,
  // a clear running, or the bench idle after a clear, so that any pclk flop
  // that the pulse does not reach still holds a busy or status bit at 1.
  // presetn rises lag_ns after rst_n and STATUS is read in the first pclk
  // cycle after, at once or from the next edge.
  real pulse_phase [] = '{0.6, 3.9, 1.1, 5.2, 1.3, 7.1, 9.4, 2.4, 4.7};
  real pulse_width [] = '{1.0, 9.9, 4.2, 2.5, 7.3, 6.0, 1.7, 8.6, 3.4};
  real pulse_lag [] = '{0.0, 3.0, 1.4, 2.2, 0.5, 2.9, 1.0, 0.0, 0.9};

  task automatic pulse_both_resets(input int round);
    logic [31:0] status;
    string setting;
    setup_registers(8'(8'h30 + round), 16'(16'h0040 + round), 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    case (round % 3)
      0: begin
        setting = "a CLEAR just written";
        expect_command(CMD_CLEAR);
        apb_post(1'b1, REG_CMD, {26'd0, CMD_CLEAR}, 1'b0);
        wait (apb_done == apb_posted);
      end
      1: begin
        setting = "a CLEAR running";
        issue_command(CMD_CLEAR);
        repeat (6) @(posedge pclk);
      end
      default: begin
        setting = "idle after a CLEAR";
        @(posedge pclk);
      end
    endcase

    #(pulse_phase[round]);
    rst_n = 1'b0;
    presetn = 1'b0;
    drop_core_state();
    #(pulse_width[round]);
    rst_n = 1'b1;
    #(pulse_lag[round]);
    presetn = 1'b1;
    shadow_clear_value = '0;
    shadow_bin = '0;
    shadow_fill_base = '0;
    shadow_wb_base = '0;
    apb_start_now = round[0];
    read_status(status);
    $display("both resets for %.1f ns with %s, presetn %.1f ns after rst_n: first STATUS %08h",
             pulse_width[round], setting, pulse_lag[round], status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h in the first read after both resets pulsed for %.1f ns with %s (presetn %.1f ns after rst_n), expected 00000002",
                     status, pulse_width[round], setting, pulse_lag[round]));

    // and the same in every later read until the power-up completes
    for (int polls = 1; polls < 400; polls++) begin
      read_status(status);
      if (status[ST_SLICES_ON])
        break;
      if (status !== 32'h2) begin
        fail($sformatf("STATUS %08h in read %0d after both resets pulsed, before the power-up, expected 00000002",
                       status, polls + 1));
        break;
      end
    end
    wait_power_up(status);
    if ((status & ~32'h20) !== 32'h0a)
      fail($sformatf("STATUS %08h after the power-up that followed the pulse, expected 0000000a", status));
  endtask

  // At power-on the resets fall before the first clock edge, so every flop
  // still holds its start value when the pulse ends.
  task automatic power_on_pulse();
    logic [31:0] status;
    #(0.1);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(0.2);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0);
    rst_n = 1'b1;
    #(1.5);
    presetn = 1'b1;
    read_status(status);
    $display("both resets for 4.0 ns at power-on, presetn 1.5 ns after rst_n: first STATUS %08h", status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h in the first read after both resets pulsed for 4.0 ns at power-on, expected 00000002",
                     status));
  endtask

  task automatic test_apb_reset();
    logic [31:0] status;
    set_partners(1, 16, 80, 10);
    power_on_pulse();
    both_resets();
    setup_registers(8'h05, 16'h0009, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 300, 4, 30);
    enable_all(1'b1);
    wait_drained(20000);

    // during BIST: the first access after the release is refused as busy
    issue_command(CMD_BIST);
    repeat (40) @(posedge pclk);
    apb_reset(3, 1'b1);
    apb_write(REG_CMD, {26'd0, CMD_CLEAR}, 1'b1);
    if (apb_last_waits == 0)
      fail("an access that started in the release cycle of presetn had no wait state");
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b1, "busy after presetn during BIST");
    expect_reset_registers();
    finish_command(2000);

    // during a fill, which runs on with its copied base and bin
    build_image(32'h0300_0000, 16'h000a);
    setup_registers(8'h00, 16'h000a, 32'h0300_0000, 32'h0);
    l2_req_ready_pct = 50;
    issue_command(CMD_FILL);
    while (fill_rsp_count < 200)
      wait_cycles(1);
    apb_reset(2);
    apb_write(REG_CMD, {26'd0, CMD_POWER_DOWN}, 1'b1);
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b1, "busy after presetn during a fill");
    expect_reset_registers();
    finish_command(4000);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 300, 4, 30);
    wait_drained(20000);

    // while idle: a write-back in the first cycle after the release waits,
    // then runs
    apb_reset(4, 1'b1);
    issue_command(CMD_WRITEBACK);
    finish_command(3000);

    // both resets pulsed
    foreach (pulse_width[round])
      pulse_both_resets(round);
    $display("apb_reset: %0d wait states in all", apb_wait_states);
  endtask

  // Power down and up
  task automatic test_power();
    logic [31:0] status;
    set_partners(1, 16, 70, 20);
    both_resets();
    setup_registers(8'h07, 16'h000b, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 1200, 20, 30);
    enable_all(1'b1);
    wait_cycles(500);

    slices_on_expect = 1'b0;
    issue_command(CMD_POWER_DOWN);
    finish_command(2000);
    if (pwr_sw_en !== 1'b0 || pwr_sw_good !== 1'b0)
      fail("rail still on after POWER_DOWN");

    // store command and a second POWER_DOWN while off
    wait_cycles(100);
    apb_write(REG_WB_BASE, 32'h0340_0000);
    run_command(CMD_WRITEBACK, 3000);
    issue_command(CMD_POWER_DOWN, 1'b1);
    repeat (8) @(posedge pclk);
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b0, "busy after POWER_DOWN while off");

    slices_on_expect = 1'b1;
    issue_command(CMD_POWER_UP);
    finish_command(2000);
    if (pwr_sw_en !== 1'b1)
      fail("rail request low after POWER_UP");
    issue_command(CMD_POWER_UP, 1'b1);
    repeat (8) @(posedge pclk);
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b0, "busy after POWER_UP while on");
    wait_drained(40000);
    final_writeback(32'h0380_0000);
  endtask

  // Registers, BIST and error answers
  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [5:0] illegal [$];
    set_partners(1, 8, 100, 0);
    both_resets();
    setup_registers(8'h0b, 16'h000c, 32'h0, 32'h0);
    run_command(CMD_CLEAR);
    read_status(status);
    expect_status_bit(status, ST_IDLE, 1'b1, "idle");

    // register file
    apb_expect(REG_ID, 32'h4853_5501);
    apb_expect(REG_CMD, 32'h0);
    apb_write(REG_CLEAR_VALUE, 32'hffff_ffff);
    apb_expect(REG_CLEAR_VALUE, 32'h0000_00ff);
    apb_write(REG_BIN, 32'hffff_ffff);
    apb_expect(REG_BIN, 32'h0000_ffff);
    apb_write(REG_FILL_BASE, 32'hffff_ffff);
    apb_expect(REG_FILL_BASE, 32'hffff_c000);
    apb_write(REG_WB_BASE, 32'hffff_ffff);
    apb_expect(REG_WB_BASE, 32'hffff_c000);
    apb_write(REG_CLEAR_VALUE, 32'h5a5a_5aa5);
    apb_expect(REG_CLEAR_VALUE, 32'h0000_00a5);
    apb_write(REG_BIN, 32'h1234_5678);
    apb_expect(REG_BIN, 32'h0000_5678);
    apb_write(REG_FILL_BASE, 32'h89ab_cdef);
    apb_expect(REG_FILL_BASE, 32'h89ab_c000);
    apb_write(REG_WB_BASE, 32'h0123_4567);
    apb_expect(REG_WB_BASE, 32'h0123_4000);
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, 32'h4853_5501);
    apb_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(12'h01c, 32'h0, 1'b1);
    apb_read(12'h01c, data, 1'b1);
    apb_read(12'h020, data, 1'b1);
    apb_write(12'hffc, 32'h1, 1'b1);
    apb_read(12'h802, data, 1'b1);
    apb_write(12'h00a, 32'h4, 1'b1);
    illegal = '{6'h00, 6'h06, 6'h07, 6'h09, 6'h0c, 6'h18, 6'h21, 6'h30, 6'h3f, 6'h11};
    foreach (illegal[i])
      apb_write(REG_CMD, {26'd0, illegal[i]}, 1'b1);
    read_status(status);
    expect_status_bit(status, ST_BUSY, 1'b0, "busy after refused commands");
    expect_status_bit(status, ST_STORE_VALID, 1'b1, "store_valid after refused commands");

    // traffic, then BIST while quads are offered
    setup_registers(8'h0b, 16'h000c, 32'h0, 32'h0);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 400, 16, 30);
    enable_all(1'b1);
    wait_cycles(200);
    issue_command(CMD_BIST, 1'b0, CMD_POWER_DOWN);
    finish_command(3000);
    if (pwr_sw_en !== 1'b1)
      fail("a refused POWER_DOWN dropped the rail");
    wait_cycles(200);

    // a stuck bit fails the banks that hold it and no other. Two runs set
    // and clear every bist_fail bit, and a clean run clears the report.
    hsu_ram_fault_pkg::fault_bit = $urandom_range(63);
    hsu_ram_fault_pkg::fault_banks = 8'($urandom_range(254, 1));
    for (int run = 0; run < 3; run++) begin
      bist_fail_expect = hsu_ram_fault_pkg::fault_banks;
      run_command(CMD_BIST, 3000);
      hsu_ram_fault_pkg::fault_banks = (run == 0) ? ~bist_fail_expect : 8'h00;
    end
    bist_fail_expect = '0;

    // fill with a second command right behind it, and a later base write
    build_image(32'h0400_0000, 16'h000d);
    setup_registers(8'h00, 16'h000d, 32'h0400_0000, 32'h0);
    l2_req_ready_pct = 70;
    l2_rsp_gap_pct = 20;
    issue_command(CMD_FILL);
    apb_write(REG_CMD, {26'd0, CMD_CLEAR}, 1'b1);
    apb_write(REG_FILL_BASE, 32'h0440_0000);
    apb_write(REG_BIN, 32'h0000_0077);
    finish_command(4000);
    wait_drained(20000);

    // write-back and clear, with the clear value changed while it runs
    setup_registers(8'h21, 16'h000e, 32'h0, 32'h0480_0000);
    for (int k = 0; k < slice_count; k++)
      queue_random(k, 300, 4, 30);
    wait_cycles(100);
    issue_command(CMD_WRITEBACK | CMD_CLEAR);
    apb_write(REG_CLEAR_VALUE, 32'h0000_0042);
    apb_write(REG_BIN, 32'h0000_0099);
    finish_command(4000);
    apb_write(REG_BIN, 32'h0000_000e);
    wait_drained(20000);
    final_writeback(32'h04c0_0000);
  endtask

  string test_names [] = '{"workload", "backpressure", "hazard", "sweep", "bins", "miss", "core_reset", "apb_reset", "power", "registers", "flush", "storm"};

  // RUN
  // Each test has its own process, which keeps the compiled bench small.
  bit run_started;

  task automatic end_run();
    wait_cycles(20);
    $display("traffic: %0d quads, %0d pass masks, %0d depth-cache reads, %0d depth-cache writes, %0d same-beat hazards",
             total_quads, total_masks, dc_reads, dc_writes, pending_hazards);
    $display("write-backs held to exact bounds: %0d", exact_checked);
    if (error_count == 0) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    int unsigned limit_us;
    bit known;
    run_started = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    garbage_salt = seed * 32'h2545_f491;
    limit_us = (test_name == "backpressure") ? 400 : 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    known = 1'b0;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    $display("test %s seed %0d", test_name, seed);
    run_started = 1'b1;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $finish;
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hazard") begin
      test_hazard();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sweep") begin
      test_sweep();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bins") begin
      test_bins();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "miss") begin
      test_miss();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "power") begin
      test_power();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "flush") begin
      test_flush();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "storm") begin
      shape_layers = 2;
      shape_tiles = 32;
      test_storm();
      end_run();
    end
  end

endmodule
