// Babax-HSU top: eight stencil slices around the summary store, L2 engine, registers and power control.
module hsu_top
  import hsu_pkg::*;
(
  // RASTERIZER
  input  logic [7:0]    rz_valid,
  output logic [7:0]    rz_ready,
  input  logic [87:0]   rz_tile,
  input  logic [31:0]   rz_quad,
  input  logic [127:0]  rz_cover,
  input  logic [127:0]  rz_zpass,
  input  logic [7:0]    rz_facing,
  input  logic [63:0]   rz_ref,
  input  logic [63:0]   rz_rmask,
  input  logic [63:0]   rz_wmask,
  input  logic [95:0]   rz_front,
  input  logic [95:0]   rz_back,

  // PASS MASK
  output logic [7:0]    pm_valid,
  input  logic [7:0]    pm_ready,
  output logic [127:0]  pm_mask,
  output logic [87:0]   pm_tile,
  output logic [31:0]   pm_quad,

  // DEPTH CACHE
  output logic [7:0]    dc_rd_valid,
  input  logic [7:0]    dc_rd_ready,
  output logic [119:0]  dc_rd_addr,
  input  logic [7:0]    dc_rsp_valid,
  output logic [7:0]    dc_rsp_ready,
  input  logic [1023:0] dc_rsp_data,
  output logic [7:0]    dc_wr_valid,
  input  logic [7:0]    dc_wr_ready,
  output logic [119:0]  dc_wr_addr,
  output logic [1023:0] dc_wr_data,
  output logic [127:0]  dc_wr_strb,
  output logic [15:0]   dc_bin,

  // L2
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic          l2_req_write,
  output logic [31:0]   l2_req_addr,
  output logic [63:0]   l2_req_data,
  input  logic          l2_rsp_valid,
  output logic          l2_rsp_ready,
  input  logic [63:0]   l2_rsp_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // POWER, CLOCKS, RESETS AND TEST
  output logic          pwr_sw_en,
  input  logic          pwr_sw_good,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]   scan_in,      // 16 to 20 feed the top's own chains, inserted in synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  localparam int REQUESTERS = SLICES + 1;
  localparam int ENGINE = SLICES;           // crossbar index of the L2 engine
  localparam int FRONT_BITS = 33;           // rz_ready and the pass-mask port
  localparam int DEPTH_BITS = 177;          // depth-cache outputs
  localparam int STORE_BITS = 79;           // store request, ctl_flushed, ctl_idle
  localparam int STATUS_BITS = 13;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_apb_rst_n;   // core reset as the pclk side sees it

  hsu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  hsu_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_n_sync  (apb_rst_n)
  );

  hsu_reset_sync u_core_apb_reset (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_apb_rst_n)
  );

  // REGISTERS AND COMMAND HANDSHAKE
  logic                   command_write;
  logic [5:0]             apb_command;
  logic [7:0]             apb_clear_value;
  logic [15:0]            apb_bin;
  logic [31:14]           apb_fill_base;
  logic [31:14]           apb_wb_base;
  logic                   busy;
  logic [STATUS_BITS-1:0] status_copy;
  logic [STATUS_BITS-1:0] status;

  logic                   running;
  logic [5:0]             command;
  logic [7:0]             clear_value;
  logic [15:0]            bin;
  logic [31:14]           fill_base;
  logic [31:14]           wb_base;
  logic                   command_done;
  logic                   aborted;

  hsu_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst_n        (apb_rst_n),
    .core_prst_n   (core_apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .command_write (command_write),
    .command       (apb_command),
    .clear_value   (apb_clear_value),
    .bin           (apb_bin),
    .fill_base     (apb_fill_base),
    .wb_base       (apb_wb_base),
    .busy          (busy),
    .aborted       (status_copy[0]),
    .store_valid   (status_copy[1]),
    .slices_on     (status_copy[2]),
    .bist_done     (status_copy[3]),
    .idle          (status_copy[4]),
    .bist_fail     (status_copy[12:5])
  );

  hsu_command_sync #(
    .STATUS_BITS (STATUS_BITS)
  ) u_command_sync (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .core_prst_n    (core_apb_rst_n),
    .command_write  (command_write),
    .command_in     (apb_command),
    .clear_value_in (apb_clear_value),
    .bin_in         (apb_bin),
    .fill_base_in   (apb_fill_base),
    .wb_base_in     (apb_wb_base),
    .busy           (busy),
    .status_copy    (status_copy),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .running        (running),
    .command        (command),
    .clear_value    (clear_value),
    .bin            (bin),
    .fill_base      (fill_base),
    .wb_base        (wb_base),
    .done           (command_done),
    .aborted        (aborted),
    .status         (status)
  );

  // COMMAND DISPATCH
  logic go_store;
  logic go_down;
  logic go_up;
  logic go_bist;
  logic engine_done;
  logic power_done;
  logic bist_command_done;
  logic hold;

  assign go_store = running & |command[2:0];
  assign go_down = running & command[3];
  assign go_up = running & command[4];
  assign go_bist = running & command[5];
  assign command_done = engine_done | power_done | bist_command_done;

  // UNITS
  logic               store_valid;
  logic               store_invalidate;
  logic               slices_flushed;
  logic               slices_idle;
  logic               slices_on;
  logic               isolated;
  logic               slice_reset;
  logic               slice_clock_on;
  logic               ctl_flush;
  logic               bist_done;
  logic [BANKS-1:0]   bist_fail;

  assign hold = (running & ~command[4]) | ~store_valid | ~slices_on;

  assign status = {bist_fail, slices_idle, bist_done, slices_on, store_valid, aborted};

  // Crossbar requesters: slices 0 to 7, then the L2 engine.
  logic [REQUESTERS-1:0][BANKS-1:0]          req_banks;
  logic [REQUESTERS-1:0]                     req_write;
  logic [REQUESTERS-1:0][BANK_ADDR_BITS-1:0] req_word;
  logic [REQUESTERS-1:0][WORD_BITS-1:0]      req_data;
  logic [REQUESTERS-1:0]                     granted;     // from each requester's replica
  logic [REQUESTERS-1:0][BANKS-1:0]          bank_grant;  // from the banks' own arbiters
  logic [REQUESTERS-1:0]                     rsp_valid;
  logic [REQUESTERS-1:0][WORD_BITS-1:0]      rsp_data;

  logic [BANKS-1:0]          engine_banks;
  logic                      engine_write;
  logic [BANK_ADDR_BITS-1:0] engine_word;
  logic [WORD_BITS-1:0]      engine_data;
  logic                      engine_ready;
  logic                      engine_empty;
  logic                      engine_rsp_valid;
  logic [WORD_BITS-1:0]      engine_rsp_data;
  logic [BANKS-1:0]          engine_grant;

  hsu_l2_engine u_l2_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .go               (go_store),
    .do_writeback     (command[0]),
    .do_fill          (command[1]),
    .do_clear         (command[2]),
    .clear_value      (clear_value),
    .bin              (bin),
    .fill_base        (fill_base),
    .wb_base          (wb_base),
    .done             (engine_done),
    .slices_flushed   (slices_flushed),
    .store_invalidate (store_invalidate),
    .store_valid      (store_valid),
    .dc_bin           (dc_bin),
    .store_banks      (engine_banks),
    .store_write      (engine_write),
    .store_word       (engine_word),
    .store_data       (engine_data),
    .store_ready      (engine_ready),
    .store_empty      (engine_empty),
    .store_rsp_valid  (engine_rsp_valid),
    .store_rsp_data   (engine_rsp_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_write     (l2_req_write),
    .l2_req_addr      (l2_req_addr),
    .l2_req_data      (l2_req_data),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_ready     (l2_rsp_ready),
    .l2_rsp_data      (l2_rsp_data)
  );

  // SPINE CENTRE
  // The engine sits in the east column, so its bank requests, grants and read data pass one more
  // register toward the spine's centre as well as the engine's own. No leg then runs from the
  // east column to a bank in one cycle.
  hsu_spine_request u_engine_request (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (|engine_banks),
    .in_ready  (engine_ready),
    .in_write  (engine_write),
    .in_banks  (engine_banks),
    .in_word   (engine_word),
    .in_data   (engine_data),
    .req_banks (req_banks[ENGINE]),
    .req_write (req_write[ENGINE]),
    .req_word  (req_word[ENGINE]),
    .req_data  (req_data[ENGINE]),
    .granted   (granted[ENGINE]),
    .empty     (engine_empty)
  );

  hsu_grant_replica #(
    .REQUESTERS (REQUESTERS),
    .INDEX      (ENGINE)
  ) u_engine_grant (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req_banks (req_banks),
    .grant     (engine_grant),
    .granted   (granted[ENGINE])
  );

  hsu_spine_response u_engine_response (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid[ENGINE]),
    .in_data   (rsp_data[ENGINE]),
    .rsp_valid (engine_rsp_valid),
    .rsp_data  (engine_rsp_data)
  );

  engine_grant_follows_banks : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    engine_grant == bank_grant[ENGINE]
  );

  hsu_power_sequencer u_power_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .pwr_sw_good        (pwr_sw_good),
    .go_down            (go_down),
    .go_up              (go_up),
    .done               (power_done),
    .slices_flushed     (slices_flushed),
    .pwr_sw_en          (pwr_sw_en),
    .isolated           (isolated),
    .slice_reset        (slice_reset),
    .slice_clock_on     (slice_clock_on),
    .slices_on          (slices_on)
  );

  // STORE
  logic [BANKS-1:0]                     bank_ce;
  logic [BANKS-1:0]                     bank_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_wdata;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_rdata;
  logic                                 bist_select;
  logic                                 bist_ce;
  logic                                 bist_we;
  logic [BANK_ADDR_BITS-1:0]            bist_addr;
  logic                                 bist_background;
  logic                                 bist_check;
  logic                                 bist_expect;
  logic [BANKS-1:0]                     bist_mismatch;

  hsu_crossbar #(
    .REQUESTERS (REQUESTERS)
  ) u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .req_banks  (req_banks),
    .req_write  (req_write),
    .req_word   (req_word),
    .req_data   (req_data),
    .grant      (bank_grant),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hsu_store_bank u_bank (
      .clk             (clk),
      .ce              (bank_ce[b]),
      .we              (bank_we[b]),
      .addr            (bank_addr[b]),
      .wdata           (bank_wdata[b]),
      .rdata           (bank_rdata[b]),
      .bist_select     (bist_select),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_mismatch   (bist_mismatch[b])
    );
  end

  hsu_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .go               (go_bist),
    .done             (bist_command_done),
    .slices_flushed   (slices_flushed),
    .store_invalidate (store_invalidate),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_select      (bist_select),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch)
  );

  // SLICES
  logic [SLICES-1:0]            slice_flushed;
  logic [SLICES-1:0]            slice_idle;
  logic [SLICES-1:0]            spine_empty;
  logic [SLICES-1:0][3:0]       slice_scan_in;
  logic [SLICES-1:0][3:0]       slice_scan_out;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  slice_clk;
    logic [FRONT_BITS-1:0] front_raw;
    logic [FRONT_BITS-1:0] front;
    logic [DEPTH_BITS-1:0] depth_raw;
    logic [DEPTH_BITS-1:0] depth;
    logic [STORE_BITS-1:0] store_raw;
    logic [STORE_BITS-1:0] store;
    logic [3:0]            scan_raw;
    logic                  isolate_q;
    (* keep *) logic       isolate;                // the UPF's isolation signal, by name
    logic                  strip_rst_n;
    logic                  clock_on_q;
    logic                  reset_q;
    logic                  rst_n_gated;
    logic [BANKS-1:0]      slice_grant;

    logic [BANKS-1:0]          near_banks;         // strip register, toward the centre stage
    logic                      near_write;
    logic [BANK_ADDR_BITS-1:0] near_word;
    logic [WORD_BITS-1:0]      near_data;
    logic                      near_ready;
    logic                      near_empty;
    logic                      centre_empty;

    logic                  st_req_valid;
    logic                  st_req_ready;
    logic                  st_req_write;
    logic [TILE_BITS-1:0]  st_req_tile;
    logic [WORD_BITS-1:0]  st_req_data;
    logic                  st_rsp_valid;
    logic [WORD_BITS-1:0]  st_rsp_data;

    // STRIP RESET
    // The core reset passes one more stage beside each slice, cleared by rst_n at once like the
    // synchronizer, so that the strip's flops take their reset from a flop beside them. keep
    // stops synthesis from merging the eight copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strip_rst_n <= 1'b0;
      end else begin
        strip_rst_n <= core_rst_n;
      end
    end

    // SLICE CONTROLS
    // The sequencer's clock enable and slice reset are registered again beside each slice, as
    // isolation is, so that neither crosses the die in the cycle that uses it. The reset and
    // test_mode still act at once, after the register.
    always_ff @(posedge clk) begin
      if (!strip_rst_n) begin
        clock_on_q <= 1'b1;
        reset_q <= 1'b1;
      end else begin
        clock_on_q <= slice_clock_on;
        reset_q <= slice_reset;
      end
    end

    assign rst_n_gated = (~reset_q & strip_rst_n) | test_mode;

    hsu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_on_q | test_mode),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    hsu_slice u_slice (
      .clk          (slice_clk),
      .rst_n        (rst_n_gated),
      .scan_en      (scan_en),
      .scan_in      (slice_scan_in[s]),
      .scan_out     (scan_raw),
      .rz_valid     (rz_valid[s]),
      .rz_ready     (front_raw[32]),
      .rz_tile      (rz_tile[11*s +: 11]),
      .rz_quad      (rz_quad[4*s +: 4]),
      .rz_cover     (rz_cover[16*s +: 16]),
      .rz_zpass     (rz_zpass[16*s +: 16]),
      .rz_facing    (rz_facing[s]),
      .rz_ref       (rz_ref[8*s +: 8]),
      .rz_rmask     (rz_rmask[8*s +: 8]),
      .rz_wmask     (rz_wmask[8*s +: 8]),
      .rz_front     (rz_front[12*s +: 12]),
      .rz_back      (rz_back[12*s +: 12]),
      .pm_valid     (front_raw[31]),
      .pm_ready     (pm_ready[s]),
      .pm_mask      (front_raw[30:15]),
      .pm_tile      (front_raw[14:4]),
      .pm_quad      (front_raw[3:0]),
      .dc_rd_valid  (depth_raw[176]),
      .dc_rd_ready  (dc_rd_ready[s]),
      .dc_rd_addr   (depth_raw[175:161]),
      .dc_rsp_valid (dc_rsp_valid[s]),
      .dc_rsp_ready (depth_raw[160]),
      .dc_rsp_data  (dc_rsp_data[128*s +: 128]),
      .dc_wr_valid  (depth_raw[159]),
      .dc_wr_ready  (dc_wr_ready[s]),
      .dc_wr_addr   (depth_raw[158:144]),
      .dc_wr_data   (depth_raw[143:16]),
      .dc_wr_strb   (depth_raw[15:0]),
      .st_req_valid (store_raw[78]),
      .st_req_ready (st_req_ready),
      .st_req_write (store_raw[77]),
      .st_req_tile  (store_raw[76:66]),
      .st_req_data  (store_raw[65:2]),
      .st_rsp_valid (st_rsp_valid),
      .st_rsp_data  (st_rsp_data),
      .ctl_flush    (ctl_flush),
      .ctl_flushed  (store_raw[1]),
      .ctl_idle     (store_raw[0])
    );

    // ISOLATION
    // Isolation is registered again beside each slice, so that no clamp hangs off the sequencer
    // or the reset synchronizer. keep stops synthesis from merging the eight copies. rst_n sets
    // the flop at once, so the clamps close before the first clock edge. Its release needs no
    // synchronizer, because strip_rst_n is still low then and holds D at 1.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        isolate_q <= 1'b1;
      end else if (!strip_rst_n) begin
        isolate_q <= 1'b1;
      end else begin
        isolate_q <= isolated;
      end
    end

    assign isolate = isolate_q & ~test_mode;

    hsu_clamp #(
      .WIDTH (FRONT_BITS)
    ) u_front_clamp (
      .isolate (isolate),
      .in      (front_raw),
      .out     (front)
    );

    hsu_clamp #(
      .WIDTH (DEPTH_BITS)
    ) u_depth_clamp (
      .isolate (isolate),
      .in      (depth_raw),
      .out     (depth)
    );

    hsu_clamp #(
      .WIDTH (STORE_BITS)
    ) u_store_clamp (
      .isolate (isolate),
      .in      (store_raw),
      .out     (store)
    );

    hsu_clamp #(
      .WIDTH (4)
    ) u_scan_clamp (
      .isolate (isolate),
      .in      (scan_raw),
      .out     (slice_scan_out[s])
    );

    assign rz_ready[s] = front[32];
    assign pm_valid[s] = front[31];
    assign pm_mask[16*s +: 16] = front[30:15];
    assign pm_tile[11*s +: 11] = front[14:4];
    assign pm_quad[4*s +: 4] = front[3:0];

    assign dc_rd_valid[s] = depth[176];
    assign dc_rd_addr[15*s +: 15] = depth[175:161];
    assign dc_rsp_ready[s] = depth[160];
    assign dc_wr_valid[s] = depth[159];
    assign dc_wr_addr[15*s +: 15] = depth[158:144];
    assign dc_wr_data[128*s +: 128] = depth[143:16];
    assign dc_wr_strb[16*s +: 16] = depth[15:0];

    assign st_req_valid = store[78];
    assign st_req_write = store[77];
    assign st_req_tile = store[76:66];
    assign st_req_data = store[65:2];
    assign slice_flushed[s] = store[1];
    assign slice_idle[s] = store[0];

    // SPINE REGISTERS
    // The strip register beside the slice hands each request to a centre register, which is
    // placed toward the middle of the spine with the grant replicas and the response registers,
    // so that neither the grant loop nor a bank leg runs the whole spine in a cycle.
    hsu_spine_request u_request (
      .clk       (clk),
      .rst_n     (strip_rst_n),
      .scan_en   (scan_en),
      .in_valid  (st_req_valid),
      .in_ready  (st_req_ready),
      .in_write  (st_req_write),
      .in_banks  (BANKS'(1) << tile_bank(st_req_tile)),
      .in_word   (tile_word(st_req_tile)),
      .in_data   (st_req_data),
      .req_banks (near_banks),
      .req_write (near_write),
      .req_word  (near_word),
      .req_data  (near_data),
      .granted   (near_ready),
      .empty     (near_empty)
    );

    hsu_spine_request u_centre_request (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (|near_banks),
      .in_ready  (near_ready),
      .in_write  (near_write),
      .in_banks  (near_banks),
      .in_word   (near_word),
      .in_data   (near_data),
      .req_banks (req_banks[s]),
      .req_write (req_write[s]),
      .req_word  (req_word[s]),
      .req_data  (req_data[s]),
      .granted   (granted[s]),
      .empty     (centre_empty)
    );

    assign spine_empty[s] = near_empty & centre_empty;

    hsu_grant_replica #(
      .REQUESTERS (REQUESTERS),
      .INDEX      (s)
    ) u_grant (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .req_banks (req_banks),
      .grant     (slice_grant),
      .granted   (granted[s])
    );

    grant_follows_banks : assert property (
      @(posedge clk) disable iff (!core_rst_n)
      slice_grant == bank_grant[s]
    );

    hsu_spine_response u_response (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (rsp_valid[s]),
      .in_data   (rsp_data[s]),
      .rsp_valid (st_rsp_valid),
      .rsp_data  (st_rsp_data)
    );
  end

  hsu_flush_control u_flush_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold),
    .isolated       (isolated),
    .slice_flushed  (slice_flushed),
    .slice_idle     (slice_idle),
    .spine_empty    (spine_empty),
    .ctl_flush      (ctl_flush),
    .slices_flushed (slices_flushed),
    .slices_idle    (slices_idle)
  );

  // SCAN
  // Chain 4c+j runs through chain j of slice c, then of slice c+4. The top's own chains are
  // inserted in synthesis, so their outputs are tied low here. Outside shift each chain end
  // holds its scan_out low, so that the far columns' chain ends have no functional path to
  // the east edge.
  for (genvar c = 0; c < SLICES / 2; c++) begin : g_column
    assign slice_scan_in[c] = scan_in[4*c +: 4];
    assign slice_scan_in[c+4] = slice_scan_out[c];
    assign scan_out[4*c +: 4] = slice_scan_out[c+4] & {4{scan_en}};
  end

  assign scan_out[20:16] = '0;

endmodule
