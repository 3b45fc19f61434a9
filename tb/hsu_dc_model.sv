module hsu_dc_model #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  dc_bin,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [14:0]  rd_addr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [14:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_strb
);
  import hsu_ref_pkg::*;

  logic [127:0] rsp_queue [$];
  longint unsigned due_queue [$];
  longint unsigned now;
  longint unsigned last_due;
  int latency;
  int reset_edges;

  bit rd_held;
  logic [14:0] rd_held_addr;
  bit wr_held;
  logic [14:0] wr_held_addr;
  logic [127:0] wr_held_data;
  logic [15:0] wr_held_strb;

  initial begin
    rd_ready = 1'b0;
    wr_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    now = 0;
    last_due = 0;
    reset_edges = 0;
    rd_held = 1'b0;
    wr_held = 1'b0;
  end

  function automatic bit coin(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  always @(posedge clk) begin
    now = now + 1;

    // PARTNER RESET
    if (!rst_n) begin
      reset_edges++;
      rsp_queue.delete();
      due_queue.delete();
      rsp_valid <= 1'b0;
      rd_ready <= 1'b0;
      wr_ready <= 1'b0;
      rd_held = 1'b0;
      wr_held = 1'b0;
      arm_start_stall(PORT_RD, SLICE);
      arm_start_stall(PORT_WR, SLICE);
      last_due = now;
      if (checks_on && reset_edges >= 2 && (rd_valid !== 1'b0 || wr_valid !== 1'b0 || rsp_ready !== 1'b0))
        fail($sformatf("slice %0d depth-cache port active in reset", SLICE));
    end else begin
      reset_edges = 0;

      // PRESENTATION RULES
      if (checks_on && rd_valid && wr_valid && rd_addr == wr_addr)
        fail($sformatf("slice %0d presents a read and a write of %04h in one cycle", SLICE, rd_addr));
      if (checks_on && rd_held && (rd_valid !== 1'b1 || rd_addr !== rd_held_addr))
        fail($sformatf("slice %0d dropped or changed a held read", SLICE));
      if (checks_on && wr_held && (wr_valid !== 1'b1 || wr_addr !== wr_held_addr || wr_data !== wr_held_data || wr_strb !== wr_held_strb))
        fail($sformatf("slice %0d dropped or changed a held write", SLICE));

      // READ
      if (rd_valid && rd_ready) begin
        if (slice_of(rd_addr[14:4]) != SLICE)
          fail($sformatf("slice %0d reads tile %03h of another slice", SLICE, rd_addr[14:4]));
        if (bin_known && dc_bin != bin_now)
          fail($sformatf("slice %0d read with dc_bin %04h, expected %04h", SLICE, dc_bin, bin_now));
        rsp_queue.push_back(dc_read(dc_bin, rd_addr));
        latency = $urandom_range(dc_latency_max, dc_latency_min);
        if (now + latency > last_due)
          last_due = now + latency;
        due_queue.push_back(last_due);
        reads_outstanding[SLICE]++;
        dc_reads++;
        slice_reads[SLICE]++;
      end
      rd_held = rd_valid && !rd_ready;
      rd_held_addr = rd_addr;

      // WRITE
      if (wr_valid && wr_ready)
        take_write();
      wr_held = wr_valid && !wr_ready;
      wr_held_addr = wr_addr;
      wr_held_data = wr_data;
      wr_held_strb = wr_strb;

      // RESPONSE
      if (rsp_valid && rsp_ready) begin
        rsp_queue.pop_front();
        due_queue.pop_front();
        reads_outstanding[SLICE]--;
      end
      if (checks_on && rsp_valid && !rsp_ready)
        fail($sformatf("slice %0d holds dc_rsp_ready low with a response offered", SLICE));
      if (rsp_valid && !rsp_ready) begin
        rsp_valid <= 1'b1;
      end else if (due_queue.size() > 0 && due_queue[0] <= now + 1 && !coin(dc_rsp_gap_pct)) begin
        rsp_valid <= 1'b1;
        rsp_data <= rsp_queue[0];
      end else begin
        rsp_valid <= 1'b0;
        rsp_data <= {4{$urandom()}};
      end

      rd_ready <= ready_draw(PORT_RD, SLICE, dc_rd_ready_pct, rd_valid) && !dc_rd_hold[SLICE];
      wr_ready <= ready_draw(PORT_WR, SLICE, dc_wr_ready_pct, wr_valid) && !dc_wr_hold[SLICE];
    end
  end

  // A write must settle the beat at the value of the oldest change owed to
  // it, whether the beat was expanded before or not.
  task automatic take_write();
    int index;
    logic [127:0] after;
    if (slice_of(wr_addr[14:4]) != SLICE)
      fail($sformatf("slice %0d writes tile %03h of another slice", SLICE, wr_addr[14:4]));
    if (bin_known && dc_bin != bin_now)
      fail($sformatf("slice %0d write with dc_bin %04h, expected %04h", SLICE, dc_bin, bin_now));
    index = -1;
    for (int i = 0; i < owed_addr[SLICE].size(); i++)
      if (index < 0 && owed_addr[SLICE][i] == wr_addr)
        index = i;
    dc_write(dc_bin, wr_addr, wr_data, wr_strb);
    dc_writes++;
    if (index < 0) begin
      fail($sformatf("slice %0d writes %04h (strobes %04h) with no sample change owed", SLICE, wr_addr, wr_strb));
      return;
    end
    after = dc_read(dc_bin, wr_addr);
    if (after != owed_beat[SLICE][index])
      fail($sformatf("slice %0d write %04h strobes %04h leaves %032h, expected %032h",
                     SLICE, wr_addr, wr_strb, after, owed_beat[SLICE][index]));
    owed_addr[SLICE].delete(index);
    owed_beat[SLICE].delete(index);
  endtask

endmodule
