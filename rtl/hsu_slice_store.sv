// Store channel with miss reads, the write-back register and its reduction, and the flush walk.
module hsu_slice_store
  import hsu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int EB = $clog2(ENTRIES)
) (
  input  logic                 clk,
  input  logic                 clk_cache,
  input  logic                 reset,

  // misses from S1
  input  logic                 miss_push,
  input  logic [EB-1:0]        miss_entry,
  input  logic [TILE_BITS-1:0] miss_tile,
  output logic                 miss_room,

  // write-back register
  input  logic                 evict_load,
  input  logic [ENTRIES-1:0]   victim_oh,
  input  logic [TILE_BITS-1:0] copy_tile,
  input  logic [7:0]           copy_base,
  input  logic [7:0]           copy_and,
  input  logic [7:0]           copy_or,
  input  logic [LANES-1:0]     copy_expanded,
  input  logic [127:0]         copy_beat_min,
  input  logic [127:0]         copy_beat_max,
  input  logic                 takeback,
  output logic                 wb_valid,
  output logic                 wb_ready,
  output logic [TILE_BITS-1:0] wb_tile,
  output summary_t             wb_word,
  output logic [ENTRIES-1:0]   wb_oh,

  // fill
  output logic                 fill_valid,
  output logic [EB-1:0]        fill_entry,
  output summary_t             fill_word,

  // flush walk
  input  logic                 flush_walk,
  input  logic [ENTRIES-1:0]   valid_vec,
  input  logic [ENTRIES-1:0]   dirty_vec,
  output logic                 walk_invalidate,
  output logic [ENTRIES-1:0]   walk_oh,
  output logic                 walk_done,

  // store port
  output logic                 st_req_valid,
  input  logic                 st_req_ready,
  output logic                 st_req_write,
  output logic [TILE_BITS-1:0] st_req_tile,
  output logic [WORD_BITS-1:0] st_req_data,
  input  logic                 st_rsp_valid,
  input  logic [WORD_BITS-1:0] st_rsp_data,

  output logic                 idle,
  output logic                 busy
);

  localparam int MB = $clog2(MISS_DEPTH);

  // MISS QUEUE
  logic [EB-1:0]        miss_entries [MISS_DEPTH];
  logic [TILE_BITS-1:0] miss_tiles [MISS_DEPTH];
  logic [MB:0]          push_ptr;
  logic [MB:0]          send_ptr;
  logic [MB:0]          fill_ptr;
  logic                 send_pending;

  // WRITE-BACK REGISTER
  logic [1:0]           wb_phase;      // 0 empty, 1 loaded, 2 partial, 3 word ready
  logic [1:0]           phase_load;
  logic [1:0]           phase_hold;
  logic [7:0]           part_min [4];
  logic [7:0]           part_max [4];
  logic [7:0]           part_and [4];
  logic [7:0]           part_or [4];
  logic [7:0]           wb_base;
  logic [7:0]           wb_and;
  logic [7:0]           wb_or;
  logic [LANES-1:0]     wb_expanded;
  logic                 wb_load;
  logic [7:0]           beat_and [LANES];
  logic [7:0]           beat_or [LANES];
  logic [7:0]           group_min [4];
  logic [7:0]           group_max [4];
  logic [7:0]           group_and [4];
  logic [7:0]           group_or [4];
  logic [7:0]           tile_min;
  logic [7:0]           tile_max;
  logic [7:0]           tile_and;
  logic [7:0]           tile_or;
  summary_t             word_next;

  // REQUEST REGISTER
  logic                 req_valid;
  logic                 load_req;
  logic                 req_take;
  logic                 req_pop;
  logic [TILE_BITS-1:0] cand_tile;
  logic [WORD_BITS-1:0] cand_data;
  logic                 req_skid_valid;
  logic                 req_skid_write;
  logic [TILE_BITS-1:0] req_skid_tile;
  logic [WORD_BITS-1:0] req_skid_data;
  logic                 cand_valid;
  logic                 cand_write;
  logic                 rsp_valid;
  logic [WORD_BITS-1:0] rsp_data;

  // FLUSH WALK
  logic [EB:0]          walk_index;
  logic                 walk_copy;

  // Bits above the highest bit where a beat's bounds differ are common to
  // every sample of the beat.
  function automatic logic [7:0] free_bits(input logic [7:0] low, input logic [7:0] high);
    logic [7:0] diff;
    logic [7:0] result;
    diff = low ^ high;
    result[7] = diff[7];
    for (int b = 6; b >= 0; b--) begin
      result[b] = result[b+1] | diff[b];
    end
    return result;
  endfunction

  assign send_pending = (send_ptr != push_ptr);
  assign miss_room = ((push_ptr - fill_ptr) != (MB + 1)'(MISS_DEPTH));

  always_ff @(posedge clk_cache) begin
    if (miss_push) begin
      miss_entries[push_ptr[MB-1:0]] <= miss_entry;
      miss_tiles[push_ptr[MB-1:0]] <= miss_tile;
    end
  end

  // REQUEST CHOICE
  // Reads go first, so a miss never waits behind a write-back. A candidate is
  // taken whenever the skid register is empty, and st_req_ready only enables
  // the port register and fills or drains the skid register.
  assign cand_valid = send_pending || ((wb_phase == 2'd3) && !takeback);
  assign cand_write = !send_pending;
  assign cand_tile = cand_write ? wb_tile : miss_tiles[send_ptr[MB-1:0]];
  assign cand_data = cand_write ? wb_word : '0;
  assign req_take = !req_skid_valid;
  assign req_pop = req_take && cand_valid;
  assign load_req = !req_valid || st_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_skid_valid <= 1'b0;
      push_ptr <= '0;
      send_ptr <= '0;
      fill_ptr <= '0;
    end else begin
      if (req_take && send_pending) begin
        send_ptr <= send_ptr + 1'b1;
      end
      if (load_req) begin
        req_valid <= req_skid_valid || req_pop;
      end
      req_skid_valid <= !st_req_ready && (req_skid_valid || (req_pop && req_valid));
      if (miss_push) begin
        push_ptr <= push_ptr + 1'b1;
      end
      if (rsp_valid) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cache) begin
    if (req_take) begin
      req_skid_write <= cand_write;
      req_skid_tile <= cand_tile;
      req_skid_data <= cand_data;
    end
    if (load_req) begin
      st_req_write <= req_skid_valid ? req_skid_write : cand_write;
      st_req_tile <= req_skid_valid ? req_skid_tile : cand_tile;
      st_req_data <= req_skid_valid ? req_skid_data : cand_data;
    end
  end

  assign st_req_valid = req_valid;

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= st_rsp_valid;
    end
  end

  always_ff @(posedge clk_cache) begin
    rsp_data <= st_rsp_data;
  end

  assign fill_valid = rsp_valid;
  assign fill_entry = miss_entries[fill_ptr[MB-1:0]];
  assign fill_word = rsp_data;

  // WRITE-BACK STATE
  assign wb_load = evict_load || walk_copy;

  always_comb begin
    if (wb_load) begin
      phase_hold = 2'd1;
    end else if (takeback) begin
      phase_hold = 2'd0;
    end else if ((wb_phase == 2'd1) || (wb_phase == 2'd2)) begin
      phase_hold = wb_phase + 2'd1;
    end else begin
      phase_hold = wb_phase;
    end
    phase_load = phase_hold;
    if ((wb_phase == 2'd3) && !wb_load && !send_pending) begin
      phase_load = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_phase <= 2'd0;
    end else if (req_take) begin
      wb_phase <= phase_load;
    end else begin
      wb_phase <= phase_hold;
    end
  end

  assign wb_valid = (wb_phase != 2'd0);

  assign wb_ready = (wb_phase == 2'd3);

  // The victim keeps its beat bounds until its fill arrives, at least five
  // cycles later, so the reduction reads them from the entry itself in the
  // cycle after the eviction instead of copying them here.
  always_ff @(posedge clk_cache) begin
    if (wb_load) begin
      wb_tile <= copy_tile;
      wb_base <= copy_base;
      wb_and <= copy_and;
      wb_or <= copy_or;
      wb_expanded <= copy_expanded;
      wb_oh <= walk_copy ? walk_oh : victim_oh;
    end
  end

  // REDUCTION, FIRST HALF
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      beat_and[q] = copy_beat_min[8*q +: 8] & ~free_bits(copy_beat_min[8*q +: 8], copy_beat_max[8*q +: 8]);
      beat_or[q] = copy_beat_max[8*q +: 8] | free_bits(copy_beat_min[8*q +: 8], copy_beat_max[8*q +: 8]);
    end
    for (int g = 0; g < 4; g++) begin
      group_min[g] = min_of4(copy_beat_min[32*g +: 8], copy_beat_min[32*g+8 +: 8],
                             copy_beat_min[32*g+16 +: 8], copy_beat_min[32*g+24 +: 8]);
      group_max[g] = max_of4(copy_beat_max[32*g +: 8], copy_beat_max[32*g+8 +: 8],
                             copy_beat_max[32*g+16 +: 8], copy_beat_max[32*g+24 +: 8]);
      group_and[g] = beat_and[4*g] & beat_and[4*g+1] & beat_and[4*g+2] & beat_and[4*g+3];
      group_or[g] = beat_or[4*g] | beat_or[4*g+1] | beat_or[4*g+2] | beat_or[4*g+3];
    end
  end

  // The partial results are used only in the cycle after they are taken,
  // so they load in every cycle.
  always_ff @(posedge clk_cache) begin
    for (int g = 0; g < 4; g++) begin
      part_min[g] <= group_min[g];
      part_max[g] <= group_max[g];
      part_and[g] <= group_and[g];
      part_or[g] <= group_or[g];
    end
  end

  // REDUCTION, SECOND HALF AND COMPACTION
  assign tile_min = min_of4(part_min[0], part_min[1], part_min[2], part_min[3]);
  assign tile_max = max_of4(part_max[0], part_max[1], part_max[2], part_max[3]);
  assign tile_and = (part_and[0] & part_and[1] & part_and[2] & part_and[3]) | wb_and;
  assign tile_or = part_or[0] | part_or[1] | part_or[2] | part_or[3];

  always_comb begin
    word_next = '0;
    if (tile_min == tile_max) begin
      word_next.base = tile_min;
      word_next.min = tile_min;
      word_next.max = tile_min;
      word_next.and_mask = tile_min;
      word_next.or_mask = tile_min;
    end else begin
      word_next.base = wb_base;
      word_next.min = tile_min;
      word_next.max = tile_max;
      word_next.and_mask = tile_and;
      word_next.or_mask = tile_or & wb_or;
      word_next.expanded = wb_expanded;
    end
  end

  always_ff @(posedge clk_cache) begin
    if (wb_phase == 2'd2) begin
      wb_word <= word_next;
    end
  end

  // FLUSH WALK
  // Every entry is invalidated in turn and a dirty one first waits for the
  // write-back register.
  always_comb begin
    walk_oh = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      walk_oh[e] = flush_walk && (walk_index == (EB + 1)'(e));
    end
  end

  assign walk_done = (walk_index == (EB + 1)'(ENTRIES));
  assign walk_copy = flush_walk && !walk_done && ((valid_vec & dirty_vec & walk_oh) != '0)
                     && (wb_phase == 2'd0) && !evict_load;

  assign walk_invalidate = flush_walk && !walk_done
                           && (((valid_vec & dirty_vec & walk_oh) == '0) || walk_copy);

  always_ff @(posedge clk) begin
    if (reset || !flush_walk) begin
      walk_index <= '0;
    end else if (walk_invalidate) begin
      walk_index <= walk_index + 1'b1;
    end
  end

  assign idle = (push_ptr == fill_ptr) && (wb_phase == 2'd0) && !req_valid;
  assign busy = !idle || rsp_valid;

endmodule
