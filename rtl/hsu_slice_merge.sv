// Merge stage (S6), pass-mask output buffer and depth-cache write buffer.
module hsu_slice_merge
  import hsu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int EB = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      clk_back,
  input  logic                      reset,

  // from S5
  input  logic                      reduce_valid,
  input  logic [BEAT_ADDR_BITS-1:0] reduce_addr,
  input  logic [EB-1:0]             reduce_entry,
  input  logic                      reduce_has_values,
  input  logic                      reduce_writer,
  input  logic                      reduce_superseded,
  input  logic [BEAT_BITS-1:0]      reduce_beat,
  input  logic [LANES-1:0]          reduce_changed,
  input  logic [LANES-1:0]          reduce_pass,
  input  logic [7:0]                reduce_min [4],
  input  logic [7:0]                reduce_max [4],
  input  logic [7:0]                reduce_and,
  input  logic [7:0]                reduce_or,

  // cache merge
  output logic                      exit_valid,
  output logic [EB-1:0]             exit_entry,
  output logic                      merge_valid,
  output logic [QUAD_BITS-1:0]      merge_quad,
  output logic [BEAT_ADDR_BITS-1:0] merge_addr,
  output logic [7:0]                merge_min,
  output logic [7:0]                merge_max,
  output logic [7:0]                merge_part_min [4],
  output logic [7:0]                merge_part_max [4],
  output logic [7:0]                merge_and,
  output logic [7:0]                merge_or,
  input  logic                      reduce_expanded,

  // writer table
  input  logic                      supersede,
  input  logic                      reduce_match,
  output logic                      merge_live,
  output logic [BEAT_BITS-1:0]      merge_beat,
  output logic [WR_DEPTH-1:0]       wr_live,
  output logic [BEAT_ADDR_BITS-1:0] wr_addr [WR_DEPTH],
  output logic [BEAT_BITS-1:0]      wr_beat [WR_DEPTH],

  // credits for the Q2 issue
  input  logic                      issue,
  input  logic                      issue_writer,
  output logic                      pm_room,
  output logic                      wr_room,

  // pass-mask port
  output logic                      pm_valid,
  input  logic                      pm_ready,
  output logic [LANES-1:0]          pm_mask,
  output logic [TILE_BITS-1:0]      pm_tile,
  output logic [QUAD_BITS-1:0]      pm_quad,

  // depth-cache write port
  output logic                      dc_wr_valid,
  input  logic                      dc_wr_ready,
  output logic [BEAT_ADDR_BITS-1:0] dc_wr_addr,
  output logic [BEAT_BITS-1:0]      dc_wr_data,
  output logic [LANES-1:0]          dc_wr_strb,

  output logic                      busy
);

  localparam int PB = $clog2(PM_DEPTH);
  localparam int WB = $clog2(WR_DEPTH);
  localparam int RING = WR_DEPTH - 2;
  localparam int RB = $clog2(RING);
  localparam int PRING = PM_DEPTH - 2;
  localparam int PRB = $clog2(PRING);
  localparam int PM_BITS = LANES + BEAT_ADDR_BITS;

  // S6 REGISTER
  logic                      valid;
  logic [BEAT_ADDR_BITS-1:0] addr;
  logic [EB-1:0]             entry;
  logic                      has_values;
  logic                      writer;
  logic                      superseded;
  logic [BEAT_BITS-1:0]      beat;
  logic [LANES-1:0]          changed;
  logic [LANES-1:0]          pass;
  logic [7:0]                part_min [4];
  logic [7:0]                part_max [4];
  logic [7:0]                beat_and;
  logic [7:0]                beat_or;
  logic                      expanded;
  logic                      do_write;
  logic [LANES-1:0]          strobes;

  // WRITE BUFFER
  logic [BEAT_ADDR_BITS-1:0] ring_addr [RING];
  logic [BEAT_BITS-1:0]      ring_data [RING];
  logic [LANES-1:0]          ring_strb [RING];
  logic [RING-1:0]           ring_superseded;
  logic [RING-1:0]           ring_occupied;
  logic [RB-1:0]             ring_head;
  logic [RB-1:0]             ring_tail;
  logic                      ring_nonempty;
  logic                      write_pop;
  logic                      write_push;
  logic [BEAT_ADDR_BITS-1:0] write_next_addr;
  logic [BEAT_BITS-1:0]      write_next_data;
  logic [LANES-1:0]          write_next_strb;
  logic                      write_next_superseded;
  logic                      write_skid_valid;
  logic [BEAT_ADDR_BITS-1:0] write_skid_addr;
  logic [BEAT_BITS-1:0]      write_skid_data;
  logic [LANES-1:0]          write_skid_strb;
  logic                      write_skid_superseded;
  logic                      load_write;
  logic                      out_superseded;
  logic                      wr_sent;
  logic [WB:0]               wr_used;

  // PASS-MASK BUFFER
  logic [PM_BITS-1:0]        pm_ring [PRING];
  logic [PRING-1:0]          pm_occupied;
  logic [PRB-1:0]            pm_head;
  logic [PRB-1:0]            pm_tail;
  logic                      pm_nonempty;
  logic                      mask_pop;
  logic                      mask_push;
  logic [PM_BITS-1:0]        mask_next;
  logic                      mask_skid_valid;
  logic [PM_BITS-1:0]        mask_skid;
  logic                      load_mask;
  logic                      pm_sent;
  logic [PB:0]               pm_used;

  function automatic logic [RB-1:0] next_ring(input logic [RB-1:0] index);
    return (index == RB'(RING - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [PRB-1:0] next_pm(input logic [PRB-1:0] index);
    return (index == PRB'(PRING - 1)) ? '0 : index + 1'b1;
  endfunction

  // S6 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= reduce_valid;
    end
  end

  always_ff @(posedge clk_back) begin
    addr <= reduce_addr;
    entry <= reduce_entry;
    has_values <= reduce_has_values;
    writer <= reduce_writer;
    superseded <= reduce_superseded || (reduce_match && supersede);
    beat <= reduce_beat;
    changed <= reduce_changed;
    pass <= reduce_pass;
    part_min <= reduce_min;
    part_max <= reduce_max;
    beat_and <= reduce_and;
    beat_or <= reduce_or;
    expanded <= reduce_expanded;
  end

  // MERGE
  assign do_write = valid && has_values && (changed != '0);
  assign exit_valid = valid;
  assign exit_entry = entry;
  assign merge_valid = do_write;
  assign merge_quad = addr[QUAD_BITS-1:0];
  assign merge_addr = addr;
  assign merge_min = min_of4(part_min[0], part_min[1], part_min[2], part_min[3]);
  assign merge_max = max_of4(part_max[0], part_max[1], part_max[2], part_max[3]);
  assign merge_part_min = part_min;
  assign merge_part_max = part_max;
  assign merge_and = beat_and;
  assign merge_or = beat_or;
  assign merge_live = valid && writer && !superseded;
  assign merge_beat = beat;

  // A beat that was not expanded is written whole.
  assign strobes = expanded ? changed : {LANES{1'b1}};

  // WRITE BUFFER
  // The ring and its pointers move only on registered state. dc_wr_ready only
  // enables the port register and fills or drains the skid register, so the
  // logic behind the port starts from a register. S6 writes its beat at the
  // ring tail, and the tail moves on only when the beat did not go straight
  // to the skid or port register.
  assign ring_nonempty = (ring_occupied != '0);
  assign write_pop = !write_skid_valid && (ring_nonempty || do_write);
  assign write_push = do_write && (ring_nonempty || write_skid_valid);
  assign load_write = !dc_wr_valid || dc_wr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      dc_wr_valid <= 1'b0;
      write_skid_valid <= 1'b0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_occupied <= '0;
    end else begin
      if (!write_skid_valid && ring_nonempty) begin
        ring_head <= next_ring(ring_head);
      end
      if (write_push) begin
        ring_tail <= next_ring(ring_tail);
      end
      for (int r = 0; r < RING; r++) begin
        ring_occupied[r] <= (ring_occupied[r] && (write_skid_valid || (ring_head != RB'(r))))
                            || (write_push && (ring_tail == RB'(r)));
      end
      if (load_write) begin
        dc_wr_valid <= write_skid_valid || write_pop;
      end
      write_skid_valid <= !dc_wr_ready && (write_skid_valid || (write_pop && dc_wr_valid));
    end
  end

  assign write_next_addr = ring_nonempty ? ring_addr[ring_head] : addr;
  assign write_next_data = ring_nonempty ? ring_data[ring_head] : beat;
  assign write_next_strb = ring_nonempty ? ring_strb[ring_head] : strobes;
  assign write_next_superseded = ring_nonempty
                                 && (ring_superseded[ring_head] || (do_write && (ring_addr[ring_head] == addr)));

  // Only a younger write in the buffer retires an older one of the same
  // beat. A writer still in the pipeline may yet leave without writing, so
  // it leaves the buffered write live and S2 gives it priority instead.
  always_ff @(posedge clk_back) begin
    for (int r = 0; r < RING; r++) begin
      if (do_write && (ring_tail == RB'(r))) begin
        ring_addr[r] <= addr;
        ring_data[r] <= beat;
        ring_strb[r] <= strobes;
        ring_superseded[r] <= 1'b0;
      end else begin
        ring_superseded[r] <= ring_superseded[r] || (do_write && (ring_addr[r] == addr));
      end
    end

    if (!write_skid_valid) begin
      write_skid_addr <= write_next_addr;
      write_skid_data <= write_next_data;
      write_skid_strb <= write_next_strb;
      write_skid_superseded <= write_next_superseded;
    end else begin
      write_skid_superseded <= write_skid_superseded || (do_write && (write_skid_addr == addr));
    end

    if (load_write) begin
      if (write_skid_valid) begin
        dc_wr_addr <= write_skid_addr;
        dc_wr_data <= write_skid_data;
        dc_wr_strb <= write_skid_strb;
        out_superseded <= write_skid_superseded || (do_write && (write_skid_addr == addr));
      end else begin
        dc_wr_addr <= write_next_addr;
        dc_wr_data <= write_next_data;
        dc_wr_strb <= write_next_strb;
        out_superseded <= write_next_superseded;
      end
    end else begin
      out_superseded <= out_superseded || (do_write && (dc_wr_addr == addr));
    end
  end

  always_comb begin
    wr_live[0] = dc_wr_valid && !out_superseded;
    wr_addr[0] = dc_wr_addr;
    wr_beat[0] = dc_wr_data;
    wr_live[1] = write_skid_valid && !write_skid_superseded;
    wr_addr[1] = write_skid_addr;
    wr_beat[1] = write_skid_data;
    for (int r = 0; r < RING; r++) begin
      wr_live[r+2] = ring_occupied[r] && !ring_superseded[r];
      wr_addr[r+2] = ring_addr[r];
      wr_beat[r+2] = ring_data[r];
    end
  end

  // PASS-MASK BUFFER
  // Built as the write buffer is, so pm_ready only enables the port register
  // and fills or drains the skid register.
  assign pm_nonempty = (pm_occupied != '0);
  assign mask_pop = !mask_skid_valid && (pm_nonempty || valid);
  assign mask_push = valid && (pm_nonempty || mask_skid_valid);
  assign mask_next = pm_nonempty ? pm_ring[pm_head] : {pass, addr};
  assign load_mask = !pm_valid || pm_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pm_valid <= 1'b0;
      mask_skid_valid <= 1'b0;
      pm_head <= '0;
      pm_tail <= '0;
      pm_occupied <= '0;
    end else begin
      if (!mask_skid_valid && pm_nonempty) begin
        pm_head <= next_pm(pm_head);
      end
      if (mask_push) begin
        pm_tail <= next_pm(pm_tail);
      end
      for (int r = 0; r < PRING; r++) begin
        pm_occupied[r] <= (pm_occupied[r] && (mask_skid_valid || (pm_head != PRB'(r))))
                          || (mask_push && (pm_tail == PRB'(r)));
      end
      if (load_mask) begin
        pm_valid <= mask_skid_valid || mask_pop;
      end
      mask_skid_valid <= !pm_ready && (mask_skid_valid || (mask_pop && pm_valid));
    end
  end

  always_ff @(posedge clk_back) begin
    if (valid) begin
      pm_ring[pm_tail] <= {pass, addr};
    end
    if (!mask_skid_valid) begin
      mask_skid <= mask_next;
    end
    if (load_mask) begin
      {pm_mask, pm_tile, pm_quad} <= mask_skid_valid ? mask_skid : mask_next;
    end
  end

  // CREDITS
  // Every quad issued from Q2 holds a pass-mask place, and every writer a
  // write-buffer place, so S3 to S6 never stall. A transfer at a port is
  // registered before it returns its place, which keeps the ready pins off
  // the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      pm_sent <= 1'b0;
      wr_sent <= 1'b0;
      pm_used <= '0;
      wr_used <= '0;
    end else begin
      pm_sent <= pm_valid && pm_ready;
      wr_sent <= dc_wr_valid && dc_wr_ready;
      pm_used <= pm_used + {{PB{1'b0}}, issue} - {{PB{1'b0}}, pm_sent};
      wr_used <= wr_used + {{WB{1'b0}}, issue && issue_writer}
                 - {{WB{1'b0}}, valid && writer && !do_write} - {{WB{1'b0}}, wr_sent};
    end
  end

  assign pm_room = pm_sent || (pm_used != (PB + 1)'(PM_DEPTH));
  assign wr_room = wr_sent || (wr_used != (WB + 1)'(WR_DEPTH));

  assign busy = valid || pm_valid || pm_nonempty || dc_wr_valid || ring_nonempty;

endmodule
