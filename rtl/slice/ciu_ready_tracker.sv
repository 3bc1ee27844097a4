// ============================================================================
// ciu_ready_tracker.sv: slot flags and per-stream head state
// ============================================================================

module ciu_ready_tracker
  import ciu_pkg::*;
#(
  localparam int TENANT_BITS = $clog2(TENANTS),
  localparam int STREAM_BITS = TENANT_BITS + 1
) (
  input  logic                      clock,
  input  logic                      reset,

  // Completion beat
  input  logic [7:0]                beat_slot,
  input  logic                      beat_accept,
  output logic                      beat_issued,
  output logic                      beat_arrived,
  output logic                      beat_head_hit,
  output logic [STREAM_BITS-1:0]    beat_head_stream,

  // Issue FIFO entry
  input  logic [7:0]                entry_slot,
  input  logic                      entry_write,
  output logic                      entry_issued,

  // Link pipeline
  input  logic                      link_done,
  input  logic [STREAM_BITS-1:0]    link_stream,
  input  logic [7:0]                link_slot,
  input  logic [5:0]                link_length,
  input  logic [7:0]                link_tail,
  output logic                      link_head_valid,

  // Grant and release
  input  logic [STREAMS-1:0]        grant_stream,
  input  logic                      release_valid,
  input  logic [7:0]                release_slot,

  // Refill return
  input  logic                      refill_valid,
  input  logic [STREAM_BITS-1:0]    refill_stream,
  input  logic [7:0]                refill_slot,
  input  logic [5:0]                refill_length,

  // Stream state
  output logic [STREAMS-1:0]        stream_ready,
  output logic [STREAMS-1:0]        stream_last,
  output logic [STREAMS-1:0]        stream_next_known,
  output logic [STREAMS-1:0]        stream_next_linked,
  output logic [STREAMS-1:0][7:0]   stream_head,
  output logic [STREAMS-1:0][7:0]   stream_next,
  output logic [STREAMS-1:0][5:0]   stream_length,
  output logic [STREAMS-1:0][1:0]   stream_chunk
);

  // Next-slot states. The two known states also record whether the next
  // slot has a link of its own, so an advance needs no slot-flag lookup.
  localparam logic [1:0] NEXT_NONE    = 2'b00;
  localparam logic [1:0] NEXT_UNKNOWN = 2'b01;
  localparam logic [1:0] NEXT_TAIL    = 2'b10;
  localparam logic [1:0] NEXT_LINKED  = 2'b11;

  // ==========================================================================
  // Slot decoders
  // ==========================================================================

  // Each slot number is split into two nibbles, and each line is an AND of
  // one line from each half. Slots that are only looked up use a two-level
  // select on the nibble lines instead of a full decoder.
  logic [SLOTS-1:0] beat_line;
  logic [SLOTS-1:0] entry_line;
  logic [SLOTS-1:0] release_line;
  logic [SLOTS-1:0] tail_line;

  logic [15:0] beat_high;
  logic [15:0] beat_low;
  logic [15:0] entry_high;
  logic [15:0] entry_low;
  logic [15:0] release_high;
  logic [15:0] release_low;
  logic [15:0] tail_high;
  logic [15:0] tail_low;
  logic [15:0] link_high;
  logic [15:0] link_low;
  logic [15:0] refill_high;
  logic [15:0] refill_low;

  for (genvar i = 0; i < 16; i++) begin : g_predecode
    assign beat_high[i] = beat_slot[7:4] == 4'(i);
    assign beat_low[i] = beat_slot[3:0] == 4'(i);
    assign entry_high[i] = entry_slot[7:4] == 4'(i);
    assign entry_low[i] = entry_slot[3:0] == 4'(i);
    assign release_high[i] = release_slot[7:4] == 4'(i);
    assign release_low[i] = release_slot[3:0] == 4'(i);
    assign tail_high[i] = link_tail[7:4] == 4'(i);
    assign tail_low[i] = link_tail[3:0] == 4'(i);
    assign link_high[i] = link_slot[7:4] == 4'(i);
    assign link_low[i] = link_slot[3:0] == 4'(i);
    assign refill_high[i] = refill_slot[7:4] == 4'(i);
    assign refill_low[i] = refill_slot[3:0] == 4'(i);
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_line
    assign beat_line[i] = beat_high[i/16] & beat_low[i%16];
    assign entry_line[i] = entry_high[i/16] & entry_low[i%16];
    assign release_line[i] = release_high[i/16] & release_low[i%16];
    assign tail_line[i] = tail_high[i/16] & tail_low[i%16];
  end

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  logic [SLOTS-1:0] issued;
  logic [SLOTS-1:0] arrived;
  logic [SLOTS-1:0] link_valid;
  logic [SLOTS-1:0] issue_set;
  logic [SLOTS-1:0] arrival_set;
  logic [SLOTS-1:0] release_clear;
  logic [SLOTS-1:0] link_set;

  assign issue_set = entry_line & {SLOTS{entry_write}};
  assign arrival_set = beat_line & {SLOTS{beat_accept}};
  assign release_clear = release_line & {SLOTS{release_valid}};
  assign link_set = tail_line & {SLOTS{link_done & link_head_valid}};

  always_ff @(posedge clock) begin
    if (reset) begin
      issued <= '0;
      arrived <= '0;
    end else begin
      issued <= issue_set | (issued & ~release_clear);
      arrived <= arrival_set | (arrived & ~release_clear);
    end
  end

  // Link flags need no reset: an entry clears its own flag before any use.
  always_ff @(posedge clock) begin
    link_valid <= ~issue_set & (link_set | link_valid);
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  logic link_arrived;
  logic refill_arrived;
  logic refill_linked;

  assign beat_issued = |(issued & beat_line);
  assign beat_arrived = |(arrived & beat_line);
  assign entry_issued = |(issued & entry_line);

  logic [SLOTS-1:0]  arrived_now;
  logic [SLOTS-1:0]  linked_now;
  logic [15:0]       link_arrived_group;
  logic [15:0]       refill_arrived_group;
  logic [15:0]       refill_linked_group;

  // Flags as they will be after this cycle's arrivals and links
  assign arrived_now = arrived | arrival_set;
  assign linked_now = link_valid | link_set;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign link_arrived_group[g] = |(arrived_now[16*g +: 16] & link_low);
    assign refill_arrived_group[g] = |(arrived_now[16*g +: 16] & refill_low);
    assign refill_linked_group[g] = |(linked_now[16*g +: 16] & refill_low);
  end

  assign link_arrived = |(link_arrived_group & link_high);
  assign refill_arrived = |(refill_arrived_group & refill_high);

  // A link written behind the returning slot in the same cycle also counts
  assign refill_linked = |(refill_linked_group & refill_high);

  // ==========================================================================
  // Stream decoders
  // ==========================================================================

  localparam int HIGH_LINES = (STREAMS + 7) / 8;

  logic [7:0]            link_stream_low;
  logic [HIGH_LINES-1:0] link_stream_high;
  logic [7:0]            refill_stream_low;
  logic [HIGH_LINES-1:0] refill_stream_high;
  logic [STREAMS-1:0]    link_stream_line;
  logic [STREAMS-1:0]    refill_stream_line;

  for (genvar i = 0; i < 8; i++) begin : g_stream_low
    assign link_stream_low[i] = link_stream[2:0] == 3'(i);
    assign refill_stream_low[i] = refill_stream[2:0] == 3'(i);
  end

  for (genvar i = 0; i < HIGH_LINES; i++) begin : g_stream_high
    assign link_stream_high[i] = link_stream[STREAM_BITS-1:3] == (STREAM_BITS-3)'(i);
    assign refill_stream_high[i] = refill_stream[STREAM_BITS-1:3] == (STREAM_BITS-3)'(i);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_line
    assign link_stream_line[s] = link_stream_high[s/8] & link_stream_low[s%8];
    assign refill_stream_line[s] = refill_stream_high[s/8] & refill_stream_low[s%8];
  end

  // ==========================================================================
  // Stream state
  // ==========================================================================

  logic [STREAMS-1:0]       head_valid;
  logic [STREAMS-1:0][1:0]  next_state;
  logic [STREAMS-1:0][5:0]  next_length;
  logic [STREAMS-1:0]       next_arrived;
  logic [STREAMS-1:0]       head_hit;

  assign link_head_valid = |(head_valid & link_stream_line);

  // Every register below is written through one-hot selects, so each bit is
  // a single AND-OR of its sources.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic advance;
    logic link_here;
    logic start;
    logic refill_here;
    logic hit_next;
    logic next_from_link;
    logic head_from_next;
    logic head_from_link;
    logic head_hold;
    logic next_hold;
    logic chunk_step;

    assign advance = grant_stream[s] & stream_last[s];
    assign link_here = link_done & link_stream_line[s];
    assign start = link_here & ~head_valid[s];
    assign refill_here = refill_valid & refill_stream_line[s];
    assign head_hit[s] = beat_accept & head_valid[s] & (stream_head[s] == beat_slot);
    assign hit_next = beat_accept & next_state[s][1] & (stream_next[s] == beat_slot);

    // A link behind the head, or behind the next slot when the head leaves
    assign next_from_link = advance ? (link_here & (next_state[s] == NEXT_TAIL))
                                    : (link_here & head_valid[s] & (next_state[s] == NEXT_NONE));

    assign head_from_next = advance & next_state[s][1];
    assign head_from_link = (advance & ~next_state[s][1]) | start;
    assign head_hold = ~(advance | start);
    assign next_hold = ~(next_from_link | refill_here);
    assign chunk_step = grant_stream[s] & head_hold;

    assign stream_last[s] = stream_chunk[s] == stream_length[s][5:4];
    assign stream_next_known[s] = next_state[s] != NEXT_UNKNOWN;
    assign stream_next_linked[s] = next_state[s] == NEXT_LINKED;

    // Head valid and ready
    always_ff @(posedge clock) begin
      if (reset) begin
        head_valid[s] <= 1'b0;
        stream_ready[s] <= 1'b0;
      end else begin
        head_valid[s] <= (head_from_next | link_here) | (head_hold & head_valid[s]);
        stream_ready[s] <= (head_from_next & (next_arrived[s] | hit_next))
                         | (head_from_link & link_here & link_arrived)
                         | (head_hold & (stream_ready[s] | head_hit[s]));
      end
    end

    // Head slot, length and chunk index
    always_ff @(posedge clock) begin
      stream_head[s] <= ({8{head_from_next}} & stream_next[s])
                      | ({8{head_from_link}} & link_slot)
                      | ({8{head_hold}} & stream_head[s]);
      stream_length[s] <= ({6{head_from_next}} & next_length[s])
                        | ({6{head_from_link}} & link_length)
                        | ({6{head_hold}} & stream_length[s]);
      stream_chunk[s] <= {2{head_hold}} & (stream_chunk[s] + {1'b0, chunk_step});
    end

    // Next-slot state
    always_ff @(posedge clock) begin
      if (advance) begin
        if (next_state[s] == NEXT_LINKED) begin
          next_state[s] <= NEXT_UNKNOWN;
        end else if (next_from_link) begin
          next_state[s] <= NEXT_TAIL;
        end else begin
          next_state[s] <= NEXT_NONE;
        end
      end else if (start) begin
        next_state[s] <= NEXT_NONE;
      end else if (next_from_link) begin
        next_state[s] <= NEXT_TAIL;
      end else if (link_here & (next_state[s] == NEXT_TAIL)) begin
        next_state[s] <= NEXT_LINKED;
      end else if (refill_here) begin
        next_state[s] <= refill_linked ? NEXT_LINKED : NEXT_TAIL;
      end
    end

    // Next slot, length and arrival
    always_ff @(posedge clock) begin
      stream_next[s] <= ({8{next_from_link}} & link_slot)
                      | ({8{refill_here}} & refill_slot)
                      | ({8{next_hold}} & stream_next[s]);
      next_length[s] <= ({6{next_from_link}} & link_length)
                      | ({6{refill_here}} & refill_length)
                      | ({6{next_hold}} & next_length[s]);
      next_arrived[s] <= (next_from_link & link_arrived)
                       | (refill_here & refill_arrived)
                       | (next_hold & (next_arrived[s] | hit_next));
    end
  end

  // ==========================================================================
  // Waiting head hit for the bypass
  // ==========================================================================

  // At most one head holds a given slot, so the hits are one-hot.
  logic [STREAM_BITS-1:0][STREAMS-1:0] hit_masked;

  for (genvar s = 0; s < STREAMS; s++) begin : g_hit
    for (genvar b = 0; b < STREAM_BITS; b++) begin : g_bit
      assign hit_masked[b][s] = ((s >> b) & 1) == 1 ? head_hit[s] : 1'b0;
    end
  end

  for (genvar b = 0; b < STREAM_BITS; b++) begin : g_hit_bit
    assign beat_head_stream[b] = |hit_masked[b];
  end

  assign beat_head_hit = |head_hit;

endmodule
