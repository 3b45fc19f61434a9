module hsu_l2_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data
);
  import hsu_ref_pkg::*;

  logic [63:0] rsp_queue [$];
  longint unsigned due_queue [$];
  longint unsigned now;
  longint unsigned last_due;
  int latency;
  int reset_edges;
  int outstanding;

  bit req_held;
  logic req_held_write;
  logic [31:0] req_held_addr;
  logic [63:0] req_held_data;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    now = 0;
    last_due = 0;
    reset_edges = 0;
    outstanding = 0;
    req_held = 1'b0;
  end

  function automatic bit coin(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  always @(posedge clk) begin
    now = now + 1;
    if (!rst_n) begin
      reset_edges++;
      rsp_queue.delete();
      due_queue.delete();
      outstanding = 0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      req_held = 1'b0;
      arm_start_stall(PORT_L2, 0);
      last_due = now;
      if (checks_on && reset_edges >= 2 && (req_valid !== 1'b0 || rsp_ready !== 1'b0))
        fail("L2 port active in reset");
    end else begin
      reset_edges = 0;

      if (checks_on && req_held && (req_valid !== 1'b1 || req_write !== req_held_write ||
                                    req_addr !== req_held_addr || (req_write && req_data !== req_held_data)))
        fail("L2 request dropped or changed while held");

      if (req_valid && req_ready)
        take_request();
      req_held = req_valid && !req_ready;
      req_held_write = req_write;
      req_held_addr = req_addr;
      req_held_data = req_data;

      if (rsp_valid && rsp_ready) begin
        rsp_queue.pop_front();
        due_queue.pop_front();
        outstanding--;
        fill_rsp_count++;
      end
      if (rsp_valid && !rsp_ready) begin
        rsp_valid <= 1'b1;
      end else if (due_queue.size() > 0 && due_queue[0] <= now + 1 && !coin(l2_rsp_gap_pct)) begin
        rsp_valid <= 1'b1;
        rsp_data <= rsp_queue[0];
      end else begin
        rsp_valid <= 1'b0;
        rsp_data <= {$urandom(), $urandom()};
      end

      req_ready <= ready_draw(PORT_L2, 0, l2_req_ready_pct, req_valid);
    end
  end

  task automatic take_request();
    logic [10:0] tile;
    tile = req_addr[13:3];
    if (!l2_allowed) begin
      fail($sformatf("L2 %s at %08h with no command running", req_write ? "write" : "read", req_addr));
      return;
    end
    if (req_addr[2:0] != 3'd0)
      fail($sformatf("L2 address %08h not word aligned", req_addr));
    if (req_write) begin
      if (!wb_expected)
        fail($sformatf("L2 write at %08h with no write-back asked", req_addr));
      else if (fill_req_count != 0)
        fail("L2 write-back after the fill started");
      if (req_addr[31:14] != wb_base[31:14])
        fail($sformatf("L2 write at %08h outside WB_BASE %08h", req_addr, wb_base));
      if (wb_seen[tile])
        fail($sformatf("L2 write-back of tile %03h twice", tile));
      wb_seen[tile] = 1'b1;
      wb_count++;
      check_writeback(tile, req_data);
      l2_mem[req_addr[31:3]] = req_data;
    end else begin
      if (!fill_expected)
        fail($sformatf("L2 read at %08h with no fill asked", req_addr));
      if (wb_expected && wb_count != TILES)
        fail($sformatf("L2 fill read after %0d of %0d write-back words", wb_count, TILES));
      if (req_addr[31:14] != fill_base[31:14])
        fail($sformatf("L2 read at %08h outside FILL_BASE %08h", req_addr, fill_base));
      if (fill_seen[tile])
        fail($sformatf("L2 fill of tile %03h twice", tile));
      fill_seen[tile] = 1'b1;
      fill_req_count++;
      outstanding++;
      if (outstanding > 16)
        fail($sformatf("%0d L2 reads outstanding", outstanding));
      rsp_queue.push_back(l2_read(req_addr));
      latency = $urandom_range(l2_latency_max, l2_latency_min);
      if (now + latency > last_due)
        last_due = now + latency;
      due_queue.push_back(last_due);
    end
  endtask

endmodule
