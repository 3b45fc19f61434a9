package hsu_ref_pkg;

  localparam int SLICES = 8;
  localparam int TILES = 2048;
  localparam int BEATS = 32768;

  typedef struct packed {
    logic [10:0] tile;
    logic [3:0]  quad;
    logic [15:0] coverage;
    logic [15:0] zpass;
    logic        facing;
    logic [7:0]  ref_value;
    logic [7:0]  rmask;
    logic [7:0]  wmask;
    logic [11:0] front;
    logic [11:0] back;
  } quad_t;

  typedef struct packed {
    logic [10:0] tile;
    logic [3:0]  quad;
    logic [15:0] mask;
  } pass_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic        expect_error;
  } apb_request_t;

  // RUN CONTROL
  int unsigned error_count;
  bit checks_on;              // reset has acted, outputs are judged
  longint unsigned cycle;

  // PARTNER KNOBS
  int dc_latency_min = 1;
  int dc_latency_max = 1;
  int dc_rd_ready_pct = 100;
  int dc_wr_ready_pct = 100;
  int dc_rsp_gap_pct = 0;
  int pm_ready_pct = 100;
  bit dc_rd_hold [SLICES];    // directed cases hold a port's ready low
  bit dc_wr_hold [SLICES];
  int rz_gap_pct = 0;
  int l2_req_ready_pct = 100;
  int l2_rsp_gap_pct = 0;
  int l2_latency_min = 1;
  int l2_latency_max = 4;

  // READY PATTERNS
  // Every ready that the bench drives, and the rasterizer's offer, follows
  // a pattern of its own for each slice. PATTERN_KNOB draws from the port's
  // percentage above. The L2 port uses slice 0.
  localparam int PORT_PM = 0;
  localparam int PORT_RD = 1;
  localparam int PORT_WR = 2;
  localparam int PORT_L2 = 3;
  localparam int PORT_RZ = 4;
  localparam int PORTS = 5;

  localparam int PATTERN_KNOB = 0;
  localparam int PATTERN_HIGH = 1;
  localparam int PATTERN_LONG_LOW = 2;   // low for 120 to 240 cycles, then high for 1 to 16
  localparam int PATTERN_ALTERNATE = 3;
  localparam int PATTERN_SPARSE = 4;     // high in 10% of cycles
  localparam int PATTERN_HALF = 5;
  localparam int PATTERN_DENSE = 6;      // high in 90% of cycles
  localparam int PATTERN_BURST = 7;      // runs of 1 to 32 cycles, high or low
  localparam int PATTERNS = 8;

  string port_names [PORTS] = '{"pm", "dc_rd", "dc_wr", "l2_req", "rz"};
  string pattern_names [PATTERNS] = '{"knob", "high", "long-low", "alternate", "10%", "50%", "90%", "burst"};

  int pattern [PORTS][SLICES];
  int pattern_run [PORTS][SLICES];
  bit pattern_level [PORTS][SLICES];
  int long_low_max [PORTS] = '{240, 240, 240, 64, 240};

  // A port whose partner has just left reset keeps ready low until its first
  // valid has waited one cycle, so that every first transfer meets a stall.
  bit start_stall_on = 1'b1;
  bit start_stall [PORTS][SLICES];
  int start_arms [PORTS];
  int start_stalls [PORTS];

  // Transfers and stalled cycles by port and pattern
  longint unsigned pattern_moves [PORTS][PATTERNS];
  longint unsigned pattern_waits [PORTS][PATTERNS];

  // STENCIL STATE
  // Two images so that a write-back can be checked against the old bin
  // while the new bin's quads already update the other one.
  logic [127:0] ref_beat [2][BEATS];
  int ref_cur;
  int ref_old;
  bit ref_valid;

  // EXACT BOUNDS
  // A beat's bounds are exact in the slice once it has been written there,
  // or when its tile was read from a compacted word. A tile whose beats are
  // all exact must be written back with its exact min and max. Up to
  // MIN_ENTRIES tiles of one slice stay cached since the last flush; a tile
  // seen again after more may have been evicted and read back.
  localparam int MIN_ENTRIES = 8;
  logic [15:0] exact_beats [2][TILES];
  bit touched [TILES];
  bit flushed [TILES];        // written back by a flush and not touched since
  int touched_count [SLICES];
  logic [10:0] last_tile [SLICES];
  bit last_tile_valid [SLICES];
  longint unsigned exact_checked;

  // DEPTH CACHE AND L2 CONTENTS
  logic [127:0] dc_mem [logic [31:0]];
  logic [63:0] l2_mem [logic [28:0]];
  int unsigned garbage_salt;

  // DEPTH-CACHE WRITES OWED BY EACH SLICE
  logic [14:0] owed_addr [SLICES][$];
  logic [127:0] owed_beat [SLICES][$];
  int reads_outstanding [SLICES];
  longint unsigned dc_reads;
  longint unsigned slice_reads [SLICES];
  longint unsigned dc_writes;

  // BIN TRACKING
  logic [15:0] bin_now;       // dc_bin that transfers must carry
  bit bin_known;
  logic [15:0] bin_of_old;    // bin whose beats the write-back reads

  // STORE COMMAND IN PROGRESS
  bit cmd_window;             // a command may be flushing or running
  bit quads_blocked;          // no slice may take a quad
  bit wb_expected;
  logic [31:0] wb_base;
  int wb_count;
  bit wb_seen [TILES];
  bit fill_expected;
  logic [31:0] fill_base;
  int fill_req_count;
  int fill_rsp_count;
  bit fill_seen [TILES];
  bit l2_allowed;             // an L2 request may appear

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // COMPARE AND OPERATE
  function automatic bit stencil_test(input logic [2:0] func, input logic [7:0] ref_value,
                                      input logic [7:0] rmask, input logic [7:0] value);
    logic [7:0] a;
    logic [7:0] b;
    a = ref_value & rmask;
    b = value & rmask;
    case (func)
      3'd0: return 1'b0;
      3'd1: return a < b;
      3'd2: return a == b;
      3'd3: return a <= b;
      3'd4: return a > b;
      3'd5: return a != b;
      3'd6: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(input logic [2:0] op, input logic [7:0] value,
                                            input logic [7:0] ref_value);
    case (op)
      3'd0: return value;
      3'd1: return 8'd0;
      3'd2: return ref_value;
      3'd3: return (value == 8'hff) ? value : value + 8'd1;
      3'd4: return (value == 8'h00) ? value : value - 8'd1;
      3'd5: return ~value;
      3'd6: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

  function automatic void apply_quad(input quad_t q, input logic [127:0] old_beat,
                                     output logic [127:0] new_beat, output logic [15:0] mask);
    /* verilator no_inline_task */
    logic [11:0] ops;
    logic [7:0] value;
    logic [7:0] result;
    logic [2:0] op;
    bit pass;
    ops = q.facing ? q.front : q.back;
    new_beat = old_beat;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (q.coverage[i]) begin
        value = old_beat[8*i +: 8];
        pass = stencil_test(ops[11:9], q.ref_value, q.rmask, value);
        if (!pass)
          op = ops[8:6];
        else if (!q.zpass[i])
          op = ops[5:3];
        else
          op = ops[2:0];
        result = stencil_op(op, value, q.ref_value);
        new_beat[8*i +: 8] = (value & ~q.wmask) | (result & q.wmask);
        mask[i] = pass & q.zpass[i];
      end
    end
  endfunction

  // MEMORIES
  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x ^ 32'h9e3779b9;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Beats that were never written hold noise, so that a beat read while
  // not expanded, or written with missing strobes, shows up as a mismatch.
  function automatic logic [127:0] dc_read(input logic [15:0] bin, input logic [14:0] addr);
    logic [31:0] key;
    logic [127:0] noise;
    key = {bin, 1'b0, addr};
    if (dc_mem.exists(key))
      return dc_mem[key];
    for (int w = 0; w < 4; w++)
      noise[32*w +: 32] = mix32(key ^ garbage_salt ^ (w * 32'h1234567));
    return noise;
  endfunction

  function automatic void dc_write(input logic [15:0] bin, input logic [14:0] addr,
                                   input logic [127:0] data, input logic [15:0] strobe);
    logic [127:0] beat;
    beat = dc_read(bin, addr);
    for (int i = 0; i < 16; i++)
      if (strobe[i])
        beat[8*i +: 8] = data[8*i +: 8];
    dc_mem[{bin, 1'b0, addr}] = beat;
  endfunction

  function automatic logic [63:0] l2_read(input logic [31:0] addr);
    if (l2_mem.exists(addr[31:3]))
      return l2_mem[addr[31:3]];
    return {mix32(addr ^ garbage_salt), mix32(~addr)};
  endfunction

  // SUMMARY WORD
  function automatic logic [63:0] summary_word(input logic [7:0] base, input logic [7:0] min_value,
                                               input logic [7:0] max_value, input logic [7:0] and_mask,
                                               input logic [7:0] or_mask, input logic [15:0] expanded);
    return {8'd0, expanded, or_mask, and_mask, max_value, min_value, base};
  endfunction

  // Samples of one tile as the word and the depth cache present them.
  function automatic logic [2047:0] word_samples(input logic [10:0] tile, input logic [63:0] word,
                                                 input logic [15:0] bin);
    logic [2047:0] samples;
    for (int q = 0; q < 16; q++) begin
      if (word[40 + q])
        samples[128*q +: 128] = dc_read(bin, {tile, q[3:0]});
      else
        samples[128*q +: 128] = {16{word[7:0]}};
    end
    return samples;
  endfunction

  function automatic string summary_error(input logic [63:0] word, input logic [2047:0] samples);
    /* verilator no_inline_task */
    logic [7:0] value;
    if (word[63:56] != 8'd0)
      return $sformatf("reserved bits %02h", word[63:56]);
    for (int i = 0; i < 256; i++) begin
      value = samples[8*i +: 8];
      if (value < word[15:8] || value > word[23:16])
        return $sformatf("sample %0d = %02h outside min %02h max %02h", i, value, word[15:8], word[23:16]);
      if ((value & word[31:24]) != word[31:24])
        return $sformatf("sample %0d = %02h misses and_mask %02h", i, value, word[31:24]);
      if ((value & ~word[39:32]) != 8'd0)
        return $sformatf("sample %0d = %02h outside or_mask %02h", i, value, word[39:32]);
    end
    if (word[15:8] == word[23:16]) begin
      if (word[7:0] != word[15:8] || word[31:24] != word[15:8] || word[39:32] != word[15:8] || word[55:40] != 16'd0)
        return "min equals max but the word is not compacted";
    end
    return "";
  endfunction

  function automatic logic [2047:0] ref_tile(input int image, input logic [10:0] tile);
    logic [2047:0] samples;
    for (int q = 0; q < 16; q++)
      samples[128*q +: 128] = ref_beat[image][{tile, q[3:0]}];
    return samples;
  endfunction

  // Checks one write-back word against the old image.
  function automatic void check_writeback(input logic [10:0] tile, input logic [63:0] word);
    logic [2047:0] samples;
    logic [2047:0] expected;
    logic [7:0] and_mask;
    logic [7:0] or_mask;
    string problem;
    samples = word_samples(tile, word, bin_of_old);
    problem = summary_error(word, samples);
    if (problem != "")
      fail($sformatf("write-back tile %03h word %016h: %s", tile, word, problem));
    if (!ref_valid)
      return;
    expected = ref_tile(ref_old, tile);
    for (int q = 0; q < 16; q++)
      if (samples[128*q +: 128] != expected[128*q +: 128]) begin
        fail($sformatf("write-back tile %03h beat %0d: got %032h expected %032h (word %016h)",
                       tile, q, samples[128*q +: 128], expected[128*q +: 128], word));
        return;
      end
    if (exact_beats[ref_old][tile] == 16'hffff) begin
      if (word[15:8] != sample_min(expected) || word[23:16] != sample_max(expected))
        fail($sformatf("write-back tile %03h word %016h: bounds %02h..%02h, exact %02h..%02h",
                       tile, word, word[15:8], word[23:16], sample_min(expected), sample_max(expected)));
      prefix_masks(expected, and_mask, or_mask);
      if ((word[31:24] & and_mask) != and_mask || (word[39:32] & ~or_mask) != 8'd0)
        fail($sformatf("write-back tile %03h word %016h: masks %02h and %02h, the beat bounds give %02h and %02h",
                       tile, word, word[31:24], word[39:32], and_mask, or_mask));
      exact_checked++;
    end
  endfunction

  // Every bit above the highest bit in which a beat's minimum and maximum
  // differ is common to all of that beat's samples.
  function automatic void prefix_masks(input logic [2047:0] samples, output logic [7:0] and_mask,
                                       output logic [7:0] or_mask);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] free;
    and_mask = 8'hff;
    or_mask = 8'h00;
    for (int q = 0; q < 16; q++) begin
      low = 8'hff;
      high = 8'h00;
      for (int i = 16 * q; i < 16 * q + 16; i++) begin
        if (samples[8*i +: 8] < low)
          low = samples[8*i +: 8];
        if (samples[8*i +: 8] > high)
          high = samples[8*i +: 8];
      end
      free = '0;
      for (int b = 7; b >= 0; b--)
        free[b] = (b < 7 && free[b+1]) || (low[b] != high[b]);
      and_mask &= low & ~free;
      or_mask |= high | free;
    end
  endfunction

  function automatic logic [7:0] sample_min(input logic [2047:0] samples);
    logic [7:0] value;
    value = 8'hff;
    for (int i = 0; i < 256; i++)
      if (samples[8*i +: 8] < value)
        value = samples[8*i +: 8];
    return value;
  endfunction

  function automatic logic [7:0] sample_max(input logic [2047:0] samples);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 0; i < 256; i++)
      if (samples[8*i +: 8] > value)
        value = samples[8*i +: 8];
    return value;
  endfunction

  function automatic bit tile_uniform(input int image, input logic [10:0] tile);
    logic [2047:0] samples;
    samples = ref_tile(image, tile);
    return sample_min(samples) == sample_max(samples);
  endfunction

  // A flush writes every entry back, with exact bounds where the slice held
  // them, and the store keeps that word. The tile's next miss seeds exact
  // bounds only from a compacted word.
  function automatic void exact_after_flush(input int from_image, input int to_image);
    for (int t = 0; t < TILES; t++)
      exact_beats[to_image][t] = exact_beats[from_image][t];
    forget_residency();
    for (int t = 0; t < TILES; t++)
      flushed[t] = 1'b1;
  endfunction

  function automatic void forget_residency();
    for (int t = 0; t < TILES; t++) begin
      touched[t] = 1'b0;
      flushed[t] = 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      touched_count[k] = 0;
      last_tile_valid[k] = 1'b0;
    end
  endfunction

  // Called for every accepted quad before its beat is updated
  function automatic void exact_touch(input int k, input logic [10:0] tile);
    if (last_tile_valid[k] && last_tile[k] == tile)
      return;
    if (flushed[tile] || (touched[tile] && touched_count[k] > MIN_ENTRIES))
      exact_beats[ref_cur][tile] = (exact_beats[ref_cur][tile] == 16'hffff && tile_uniform(ref_cur, tile))
                                   ? 16'hffff : 16'h0000;
    flushed[tile] = 1'b0;
    if (!touched[tile]) begin
      touched[tile] = 1'b1;
      touched_count[k]++;
    end
    last_tile[k] = tile;
    last_tile_valid[k] = 1'b1;
  endfunction

  function automatic int slice_of(input logic [10:0] tile);
    return {tile[6], tile[1:0]};
  endfunction

  // PATTERN DRAWS
  // Called once a cycle for each port, for the level of the next cycle.
  function automatic bit pattern_draw(input int port, input int k);
    int kind;
    kind = pattern[port][k];
    case (kind)
      PATTERN_HIGH:
        return 1'b1;
      PATTERN_ALTERNATE: begin
        pattern_level[port][k] = !pattern_level[port][k];
        return pattern_level[port][k];
      end
      PATTERN_SPARSE:
        return $urandom_range(99) < 10;
      PATTERN_HALF:
        return $urandom_range(99) < 50;
      PATTERN_DENSE:
        return $urandom_range(99) < 90;
      PATTERN_LONG_LOW, PATTERN_BURST: begin
        if (pattern_run[port][k] <= 0) begin
          if (kind == PATTERN_BURST) begin
            pattern_level[port][k] = 1'($urandom_range(1));
            pattern_run[port][k] = $urandom_range(32, 1);
          end else begin
            pattern_level[port][k] = !pattern_level[port][k];
            pattern_run[port][k] = pattern_level[port][k] ? $urandom_range(16, 1)
                                   : $urandom_range(long_low_max[port], long_low_max[port] / 2);
          end
        end
        pattern_run[port][k]--;
        return pattern_level[port][k];
      end
      default:
        return 1'b1;
    endcase
  endfunction

  // valid is the port's valid in the cycle that ends at this edge.
  function automatic bit ready_draw(input int port, input int k, input int knob_pct, input logic valid);
    if (start_stall[port][k]) begin
      if (valid === 1'b1) begin
        start_stall[port][k] = 1'b0;
        start_stalls[port]++;
      end
      return 1'b0;
    end
    if (pattern[port][k] == PATTERN_KNOB)
      return $urandom_range(99) < knob_pct;
    return pattern_draw(port, k);
  endfunction

  function automatic void arm_start_stall(input int port, input int k);
    if (start_stall_on && !start_stall[port][k])
      start_arms[port]++;
    start_stall[port][k] = start_stall_on;
  endfunction

  function automatic void note_port(input int port, input int k, input logic valid, input logic ready);
    if (valid === 1'b1 && ready === 1'b1)
      pattern_moves[port][pattern[port][k]]++;
    else if (valid === 1'b1)
      pattern_waits[port][pattern[port][k]]++;
  endfunction

endpackage
