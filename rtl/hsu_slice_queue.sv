// Second quad queue (Q2) with its read-data buffer and the depth-cache read port.
module hsu_slice_queue
  import hsu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int EB = $clog2(ENTRIES),
  localparam int SB = $clog2(Q2_SLOTS),
  localparam int IB = SB + 1
) (
  input  logic                      clk,
  input  logic                      clk_queue,
  input  logic                      reset,

  // push from the decide stage
  input  logic                      push,
  input  slice_quad_t               push_quad,
  input  logic [EB-1:0]             push_entry,
  input  logic [2:0]                push_class,
  input  logic [7:0]                push_value,
  input  logic                      push_writer,
  input  logic [Q2_SLOTS-1:0]       q2_match,
  input  logic                      copy_valid,
  input  logic [BEAT_BITS-1:0]      copy_beat,
  output logic                      room,

  // writer table
  output logic [Q2_SLOTS-1:0]       live,
  output logic [BEAT_ADDR_BITS-1:0] slot_addr [Q2_SLOTS],

  // new beat from S4, for the slots named to the writer there
  input  logic [IB-1:0]             s3_id,
  input  logic                      s4_valid,
  input  logic [IB-1:0]             s4_id,
  input  logic                      fwd_new,
  input  logic [BEAT_BITS-1:0]      fwd_beat,

  // depth-cache read
  output logic                      dc_rd_valid,
  input  logic                      dc_rd_ready,
  output logic [BEAT_ADDR_BITS-1:0] dc_rd_addr,
  input  logic                      dc_rsp_valid,
  output logic                      dc_rsp_ready,
  input  logic [BEAT_BITS-1:0]      dc_rsp_data,

  // issue to S3
  input  logic                      pm_room,
  input  logic                      wr_room,
  output logic                      issue,
  output slice_quad_t               issue_quad,
  output logic [EB-1:0]             issue_entry,
  output logic                      issue_has_values,
  output logic                      issue_writer,
  output logic                      issue_superseded,
  output logic [IB-1:0]             issue_id,
  output logic [BEAT_BITS-1:0]      issue_beat,

  output logic                      busy,
  output logic                      nonempty
);

  // SLOTS
  logic [Q2_SLOTS-1:0]  occupied;
  logic [Q2_SLOTS-1:0]  filled;
  logic [Q2_SLOTS-1:0]  superseded;
  logic [Q2_SLOTS-1:0]  writer;
  logic [Q2_SLOTS-1:0]  generation;
  logic [IB-1:0]        named [Q2_SLOTS];   // writer that fills a forwarded slot
  slice_quad_t          quads [Q2_SLOTS];
  logic [EB-1:0]        entries [Q2_SLOTS];
  logic [2:0]           classes [Q2_SLOTS];
  logic [7:0]           values [Q2_SLOTS];
  logic [BEAT_BITS-1:0] beats [Q2_SLOTS];
  logic [Q2_SLOTS-1:0]  head_onehot;
  logic [SB-1:0]        tail;
  logic [SB:0]          count;

  // READ ORDER
  logic [SB-1:0]        ring_slot [Q2_SLOTS];
  logic [SB-1:0]        ring_tail;
  logic [SB-1:0]        ring_send;
  logic [SB-1:0]        ring_return;
  logic [SB:0]          unsent;
  logic [SB:0]          outstanding;
  logic                 push_read;
  logic                 load_read;
  logic                 read_next;
  logic                 read_pop;
  logic [BEAT_ADDR_BITS-1:0] read_next_addr;
  logic                 read_skid_valid;
  logic [BEAT_ADDR_BITS-1:0] read_skid_addr;
  logic                 rsp_valid;
  logic [BEAT_BITS-1:0] rsp_data;
  logic                 rsp_ready;
  logic [SB-1:0]        return_next;
  logic [Q2_SLOTS-1:0]  rsp_onehot;

  // HEAD
  slice_quad_t          head_quad;
  logic [EB-1:0]        head_entry;
  logic [7:0]           head_value;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_occupied;
  logic                 head_filled;
  logic                 head_writer;
  logic                 head_superseded;
  logic                 head_match;
  logic                 head_fwd_ready;
  logic [2:0]           head_class;
  logic                 head_uses_beat;
  logic                 head_bypass;
  logic                 head_forward;
  logic                 head_ready;
  logic                 supersede;
  logic [Q2_SLOTS-1:0]  tail_onehot;
  logic [IB-1:0]        match_id;
  logic [IB-1:0]        push_named;
  logic [Q2_SLOTS-1:0]  fwd_ready;

  function automatic logic [SB-1:0] next_slot(input logic [SB-1:0] slot);
    return (slot == SB'(Q2_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // A quad's id is its slot and the slot's generation, which toggles on
  // every push. A writer keeps its id through S3 and S4, and its slot is
  // reused at most once before it leaves S4, so the id names it exactly.
  function automatic logic [SB-1:0] encode(input logic [Q2_SLOTS-1:0] onehot);
    logic [SB-1:0] index;
    index = '0;
    for (int k = 0; k < Q2_SLOTS; k++) begin
      if (onehot[k]) begin
        index = index | SB'(k);
      end
    end
    return index;
  endfunction
  assign supersede = push && push_quad.may_write;
  assign push_read = push && (push_class == CLASS_READ);

  // ISSUE
  // The head is one-hot, so every field is read through an AND-OR select.
  // The head takes its read response straight from the response register,
  // and a forwarded beat straight from S4, to save a cycle in each case.
  always_comb begin
    head_quad = '0;
    head_entry = '0;
    head_class = '0;
    head_value = '0;
    head_beat = '0;
    for (int s = 0; s < Q2_SLOTS; s++) begin
      if (head_onehot[s]) begin
        head_quad = head_quad | quads[s];
        head_entry = head_entry | entries[s];
        head_class = head_class | classes[s];
        head_value = head_value | values[s];
        head_beat = head_beat | beats[s];
      end
    end
  end

  assign head_occupied = (head_onehot & occupied) != '0;
  assign head_filled = (head_onehot & filled) != '0;
  assign head_writer = (head_onehot & writer) != '0;
  assign head_superseded = (head_onehot & superseded) != '0;
  assign head_match = (head_onehot & q2_match) != '0;
  assign head_fwd_ready = (head_onehot & fwd_ready) != '0;

  // FORWARD FROM S4
  assign match_id = {encode(q2_match), (q2_match & generation) != '0};
  assign push_named = (q2_match != '0) ? match_id : s3_id;

  always_comb begin
    for (int s = 0; s < Q2_SLOTS; s++) begin
      fwd_ready[s] = s4_valid && occupied[s] && !filled[s] && (classes[s] == CLASS_FWD)
                     && (named[s] == s4_id);
    end
  end

  assign head_uses_beat = (head_class == CLASS_READ) || (head_class == CLASS_FWD);
  assign head_bypass = (head_class == CLASS_READ) && !head_filled && rsp_valid;
  assign head_forward = (head_class == CLASS_FWD) && !head_filled && head_fwd_ready;
  assign head_ready = !head_uses_beat || head_filled || head_bypass || head_forward;
  assign issue = head_occupied && head_ready && pm_room && (!head_writer || wr_room);

  assign issue_quad = head_quad;
  assign issue_entry = head_entry;
  assign issue_has_values = (head_class == CLASS_BASE) || head_uses_beat;
  assign issue_writer = head_writer;
  assign issue_superseded = head_superseded || (head_match && supersede);
  assign issue_id = {encode(head_onehot), (head_onehot & generation) != '0};

  always_comb begin
    if (!head_uses_beat) begin
      issue_beat = {LANES{head_value}};
    end else if (head_filled) begin
      issue_beat = head_beat;
    end else if (head_class == CLASS_FWD) begin
      issue_beat = fwd_beat;
    end else begin
      issue_beat = rsp_data;
    end
  end

  assign room = (count != (SB + 1)'(Q2_SLOTS)) || issue;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head_onehot <= Q2_SLOTS'(1);
      tail_onehot <= Q2_SLOTS'(1);
      generation <= '0;
      tail <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      if (push) begin
        tail <= next_slot(tail);
        tail_onehot <= {tail_onehot[Q2_SLOTS-2:0], tail_onehot[Q2_SLOTS-1]};
        generation <= generation ^ tail_onehot;
      end
      if (issue) begin
        head_onehot <= {head_onehot[Q2_SLOTS-2:0], head_onehot[Q2_SLOTS-1]};
      end
      count <= count + {{SB{1'b0}}, push} - {{SB{1'b0}}, issue};
      for (int s = 0; s < Q2_SLOTS; s++) begin
        if (push && tail_onehot[s]) begin
          occupied[s] <= 1'b1;
        end else if (issue && head_onehot[s]) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  // SLOT FIELDS
  always_ff @(posedge clk_queue) begin
    for (int s = 0; s < Q2_SLOTS; s++) begin
      if (push && tail_onehot[s]) begin
        quads[s] <= push_quad;
        entries[s] <= push_entry;
        classes[s] <= push_class;
        values[s] <= push_value;
        writer[s] <= push_writer;
        superseded[s] <= 1'b0;
        named[s] <= push_named;
      end else begin
        superseded[s] <= superseded[s] || (q2_match[s] && supersede);
      end
    end
  end

  // READ-DATA BUFFER
  // A slot is filled by its read response, by the forward from S4, or at
  // push time by a copy from S4, S5, S6 or the write buffer. A slot that is
  // pushed takes nothing meant for its previous quad, which may have left
  // in the same cycle by a bypass.
  always_ff @(posedge clk_queue) begin
    for (int s = 0; s < Q2_SLOTS; s++) begin
      if (reset) begin
        filled[s] <= 1'b0;
      end else if (push && tail_onehot[s]) begin
        filled[s] <= copy_valid || fwd_new;
      end else if (fwd_ready[s] || (rsp_valid && rsp_onehot[s])) begin
        filled[s] <= 1'b1;
      end

      if (push && tail_onehot[s]) begin
        beats[s] <= fwd_new ? fwd_beat : copy_beat;
      end else if (fwd_ready[s]) begin
        beats[s] <= fwd_beat;
      end else if (rsp_valid && rsp_onehot[s]) begin
        beats[s] <= rsp_data;
      end
    end
  end

  // READ ORDER RING
  // A read goes straight to the port register when nothing older waits. A
  // waiting read takes its address from its own slot, which it holds until
  // its response has arrived.
  assign read_next = (unsent != '0) || push_read;
  assign load_read = !dc_rd_valid || dc_rd_ready;

  // The ring moves only on registered state. dc_rd_ready only enables the
  // port register and fills or drains the skid register, so the logic behind
  // the port starts from a register.
  assign read_pop = !read_skid_valid && read_next;
  assign read_next_addr = (unsent != '0) ? slot_addr[ring_slot[ring_send]] : {push_quad.tile, push_quad.quad};

  // The ring entry is written on every push and kept only by a read.
  always_ff @(posedge clk_queue) begin
    if (push) begin
      ring_slot[ring_tail] <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_tail <= '0;
      ring_send <= '0;
      ring_return <= '0;
      unsent <= '0;
      outstanding <= '0;
      dc_rd_valid <= 1'b0;
      read_skid_valid <= 1'b0;
    end else begin
      if (push_read) begin
        ring_tail <= next_slot(ring_tail);
      end
      if (rsp_valid) begin
        ring_return <= next_slot(ring_return);
      end
      outstanding <= outstanding + {{SB{1'b0}}, push_read} - {{SB{1'b0}}, rsp_valid};
      if (read_pop) begin
        ring_send <= next_slot(ring_send);
      end
      unsent <= unsent + {{SB{1'b0}}, push_read} - {{SB{1'b0}}, read_pop};
      if (load_read) begin
        dc_rd_valid <= read_skid_valid || read_pop;
      end
      read_skid_valid <= !dc_rd_ready && (read_skid_valid || (read_pop && dc_rd_valid));
    end
  end

  always_ff @(posedge clk_queue) begin
    if (!read_skid_valid) begin
      read_skid_addr <= read_next_addr;
    end
    if (load_read) begin
      dc_rd_addr <= read_skid_valid ? read_skid_addr : read_next_addr;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      rsp_valid <= dc_rsp_valid && rsp_ready;
      rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_queue) begin
    rsp_data <= dc_rsp_data;
  end

  assign dc_rsp_ready = rsp_ready;
  // The slot of the next response is looked up a cycle ahead. Its ring
  // entry was written at least two cycles before the response can arrive.
  assign return_next = rsp_valid ? next_slot(ring_return) : ring_return;

  always_ff @(posedge clk_queue) begin
    rsp_onehot <= Q2_SLOTS'(1) << ring_slot[return_next];
  end

  // WRITER TABLE
  always_comb begin
    for (int s = 0; s < Q2_SLOTS; s++) begin
      live[s] = occupied[s] && writer[s] && !superseded[s];
      slot_addr[s] = {quads[s].tile, quads[s].quad};
    end
  end

  assign busy = (count != '0) || (outstanding != '0) || rsp_valid;
  assign nonempty = (count != '0);

endmodule
