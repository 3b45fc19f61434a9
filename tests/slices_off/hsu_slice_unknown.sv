// Stand-in for hsu_slice whose every output is unknown while it is unpowered or isolated.
module hsu_slice
  import hsu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // RASTERIZER
  input  logic                      rz_valid,
  output logic                      rz_ready,
  input  logic [TILE_BITS-1:0]      rz_tile,
  input  logic [QUAD_BITS-1:0]      rz_quad,
  input  logic [LANES-1:0]          rz_cover,
  input  logic [LANES-1:0]          rz_zpass,
  input  logic                      rz_facing,
  input  logic [7:0]                rz_ref,
  input  logic [7:0]                rz_rmask,
  input  logic [7:0]                rz_wmask,
  input  logic [OPS_BITS-1:0]       rz_front,
  input  logic [OPS_BITS-1:0]       rz_back,

  // PASS MASK
  output logic                      pm_valid,
  input  logic                      pm_ready,
  output logic [LANES-1:0]          pm_mask,
  output logic [TILE_BITS-1:0]      pm_tile,
  output logic [QUAD_BITS-1:0]      pm_quad,

  // DEPTH CACHE
  output logic                      dc_rd_valid,
  input  logic                      dc_rd_ready,
  output logic [BEAT_ADDR_BITS-1:0] dc_rd_addr,
  input  logic                      dc_rsp_valid,
  output logic                      dc_rsp_ready,
  input  logic [BEAT_BITS-1:0]      dc_rsp_data,
  output logic                      dc_wr_valid,
  input  logic                      dc_wr_ready,
  output logic [BEAT_ADDR_BITS-1:0] dc_wr_addr,
  output logic [BEAT_BITS-1:0]      dc_wr_data,
  output logic [LANES-1:0]          dc_wr_strb,

  // SUMMARY STORE
  output logic                      st_req_valid,
  input  logic                      st_req_ready,
  output logic                      st_req_write,
  output logic [TILE_BITS-1:0]      st_req_tile,
  output logic [WORD_BITS-1:0]      st_req_data,
  input  logic                      st_rsp_valid,
  input  logic [WORD_BITS-1:0]      st_rsp_data,

  // SLICE CONTROL
  input  logic                      ctl_flush,
  output logic                      ctl_flushed,
  output logic                      ctl_idle
);

  // The bench gives isolation_on, pwr_sw_good and unknown_windows, and keeps each slice's
  // reset state for its handshake checks.
`ifndef SLICE_BENCH
`define SLICE_BENCH slices_off_tb
`endif

  // UNKNOWN WINDOWS
  // A slice is unknown from time 0, with its rail off, until the rail is good, it has seen a clock
  // edge in reset and isolation is released. It is unknown again whenever isolation is on or the
  // rail is down.
  int   index;
  logic reset_after_rail = 1'b0;
  int   reset_edges = 0;
  logic unknown;

  initial index = `SLICE_BENCH.register_slice();

  always @(posedge clk or negedge `SLICE_BENCH.pwr_sw_good) begin
    if (`SLICE_BENCH.pwr_sw_good !== 1'b1) begin
      reset_after_rail <= 1'b0;
      reset_edges <= 0;
    end else if (rst_n === 1'b0) begin
      reset_after_rail <= 1'b1;
      reset_edges <= reset_edges + 1;
    end
  end

  always @(rst_n or reset_edges) begin
    `SLICE_BENCH.slice_in_reset[index] = (rst_n === 1'b0);
    `SLICE_BENCH.slice_reset_edges[index] = reset_edges;
  end

  assign unknown = `SLICE_BENCH.unknown_windows
                   && (`SLICE_BENCH.isolation_on !== 1'b0 || `SLICE_BENCH.pwr_sw_good !== 1'b1 || !reset_after_rail);

  // PORT STATE WHILE ON
  // An empty slice that takes no quad: ready and flushed follow the port rules, data is 0.
  logic [1:0] flush_age = '0;
  logic       ready_q = 1'b0;
  logic       rsp_ready_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_age <= '0;
      ready_q <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      if (!ctl_flush) begin
        flush_age <= '0;
      end else if (flush_age != 2'd2) begin
        flush_age <= flush_age + 2'd1;
      end
      ready_q <= ~ctl_flush;
      rsp_ready_q <= 1'b1;
    end
  end

  // OUTPUTS
  assign scan_out = unknown ? 'x : '0;
  assign rz_ready = unknown ? 1'bx : ready_q;
  assign pm_valid = unknown ? 1'bx : 1'b0;
  assign pm_mask = unknown ? 'x : '0;
  assign pm_tile = unknown ? 'x : '0;
  assign pm_quad = unknown ? 'x : '0;
  assign dc_rd_valid = unknown ? 1'bx : 1'b0;
  assign dc_rd_addr = unknown ? 'x : '0;
  assign dc_rsp_ready = unknown ? 1'bx : rsp_ready_q;
  assign dc_wr_valid = unknown ? 1'bx : 1'b0;
  assign dc_wr_addr = unknown ? 'x : '0;
  assign dc_wr_data = unknown ? 'x : '0;
  assign dc_wr_strb = unknown ? 'x : '0;
  assign st_req_valid = unknown ? 1'bx : 1'b0;
  assign st_req_write = unknown ? 1'bx : 1'b0;
  assign st_req_tile = unknown ? 'x : '0;
  assign st_req_data = unknown ? 'x : '0;
  assign ctl_flushed = unknown ? 1'bx : (flush_age == 2'd2);
  assign ctl_idle = unknown ? 1'bx : 1'b1;

endmodule
