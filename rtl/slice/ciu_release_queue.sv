// ============================================================================
// ciu_release_queue.sv: the slice's queue of released slots
// ============================================================================
// Every slot whose last chunk the grant loop grants is written here, one
// cycle after the grant, in grant order. The queue sends the oldest slot of
// its head row to the top's release merge whenever the head row holds one
// and the merge has room for it: it keeps one merge credit for each entry of
// the merge's FIFO of this slice (RELEASE_CREDITS), spends one on each slot
// sent and gets one back on rel_credit. While the head is empty and a row
// of the backlog is being loaded into it, no slot is sent.
//
// The grant loop takes one entry of this queue before it grants a last chunk
// (u_dwrr's release count, RELEASE_QUEUE at reset), and gets it back through
// entry_freed one cycle after the entry's slot has been sent. The queue
// therefore never holds more than RELEASE_QUEUE slots; the assertions below
// check it in every cycle. RELEASE_QUEUE holds the backlog of 64-byte slots
// at any weights while every slice drains; shorter slots are limited by the
// release lanes.
//
// Storage. Only two rows of RELEASE_ROW_SLOTS slots are in flops: the tail,
// which collects new slots, and the head, from which slots are sent. The
// backlog between them lives in RELEASE_ROWS rows of the stream table that
// no tenant uses (u_issue_queue's table port), oldest first:
//
//   head (oldest)  <-  table rows  <-  tail (newest)
//
// * A new slot goes straight into the head when everything else is empty and
//   the head is empty or sends its last slot in this cycle (a direct push),
//   so a lone slot is sent in the cycle after it arrives; otherwise it goes
//   into the tail.
// * A full tail is written to the next table row (a spill), or moved into
//   the head when the table holds no row and the head is empty or sends its
//   last slot in this cycle (a move). One of the two happens in the cycle in
//   which the tail is full, so a new slot always finds room in the tail.
// * When the head is empty, or sends its last slot in this cycle, and the
//   table holds a row, the oldest row is read (a fetch) and loaded into the
//   head one cycle later. A spill goes first; the fetch waits a cycle.
// A spill or fetch takes the table's port for one cycle (table_access);
// the issue queue's link pipeline waits in that cycle. Both are decided
// from this module's registers and the merge credit input.

module ciu_release_queue
  import ciu_pkg::*;
#(
  localparam int DEPTH       = RELEASE_QUEUE,
  localparam int ROW_SLOTS   = RELEASE_ROW_SLOTS,
  localparam int ROWS        = RELEASE_ROWS,
  localparam int ROW_BITS    = $clog2(ROWS),
  localparam int INDEX_BITS  = $clog2(ROW_SLOTS),
  localparam int FILL_BITS   = $clog2(ROW_SLOTS + 1),
  localparam int COUNT_BITS  = $clog2(DEPTH + ROW_SLOTS + 1),
  localparam int CREDIT_BITS = $clog2(RELEASE_CREDITS + 1)
) (
  input  logic                       clock,
  input  logic                       reset,

  // Released slots, in grant order
  input  logic                       push_valid,
  input  logic [7:0]                 push_slot,

  // Merge credit, returned by the top (registered in the slice)
  input  logic                       merge_credit_return,

  // To the top's release merge (registered)
  output logic                       release_valid,
  output logic [7:0]                 release_slot,

  // One queue entry freed, back to the grant loop's release count
  output logic                       entry_freed,

  // Rows in the stream table: read data arrives in the cycle after a read
  output logic                       table_access,
  output logic                       table_write,
  output logic [ROW_BITS-1:0]        table_row,
  output logic [8*ROW_SLOTS-1:0]     table_write_data,
  input  logic [8*ROW_SLOTS-1:0]     table_read_data
);

  // A row is written only when full, so DEPTH slots fill at most DEPTH /
  // ROW_SLOTS rows; the package sizes the table's rows to that.
  if (ROWS * ROW_SLOTS > DEPTH || (ROWS + 1) * ROW_SLOTS <= DEPTH) begin : g_rows_check
    $error("ciu_release_queue: RELEASE_ROWS must be RELEASE_QUEUE / RELEASE_ROW_SLOTS");
  end

  logic [ROW_SLOTS-1:0][7:0] tail_slot;
  logic [FILL_BITS-1:0]      tail_fill;
  logic [ROW_SLOTS-1:0][7:0] head_slot;
  logic [INDEX_BITS-1:0]     head_index;
  logic [FILL_BITS-1:0]      head_left;
  logic [ROW_BITS:0]         write_row;
  logic [ROW_BITS:0]         read_row;
  logic                      fetch_wait;
  logic [CREDIT_BITS-1:0]    merge_credits;

  logic send;
  logic head_done;
  logic rows_empty;
  logic tail_full;
  logic move;
  logic spill;
  logic fetch;
  logic tail_clear;
  logic direct;
  logic tail_push;

  // A returning merge credit can be spent in the cycle it arrives
  assign send       = (head_left != '0) & ((merge_credits != '0) | merge_credit_return);
  assign head_done  = (head_left == '0) | ((head_left == FILL_BITS'(1)) & send);
  assign rows_empty = write_row == read_row;
  assign tail_full  = tail_fill == FILL_BITS'(ROW_SLOTS);

  assign direct     = push_valid & head_done & rows_empty & ~fetch_wait & (tail_fill == '0);
  assign tail_push  = push_valid & ~direct;
  assign move       = head_done & rows_empty & ~fetch_wait & (tail_fill != '0);
  assign spill      = tail_full & ~move;
  assign fetch      = head_done & ~rows_empty & ~fetch_wait & ~spill;
  assign tail_clear = move | spill;

  assign table_access     = spill | fetch;
  assign table_write      = spill;
  assign table_row        = spill ? write_row[ROW_BITS-1:0] : read_row[ROW_BITS-1:0];
  assign table_write_data = tail_slot;

  // --------------------------------------------------------------------------
  // Tail: new slots
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    for (int i = 0; i < ROW_SLOTS; i++) begin
      if (tail_push & ((tail_clear ? FILL_BITS'(0) : tail_fill) == FILL_BITS'(i))) begin
        tail_slot[i] <= push_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head: slots to send
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (fetch_wait) begin
      head_slot <= table_read_data;
    end else if (move) begin
      head_slot <= tail_slot;
    end else if (direct) begin
      head_slot[0] <= push_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      release_slot <= head_slot[head_index];
    end
  end

  // --------------------------------------------------------------------------
  // Counts, pointers and credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      tail_fill     <= '0;
      head_index    <= '0;
      head_left     <= '0;
      write_row     <= '0;
      read_row      <= '0;
      fetch_wait    <= 1'b0;
      merge_credits <= CREDIT_BITS'(RELEASE_CREDITS);
      release_valid <= 1'b0;
      entry_freed   <= 1'b0;
    end else begin
      tail_fill <= (tail_clear ? FILL_BITS'(0) : tail_fill) + FILL_BITS'(tail_push);
      if (fetch_wait) begin
        head_index <= '0;
        head_left  <= FILL_BITS'(ROW_SLOTS);
      end else if (move) begin
        head_index <= '0;
        head_left  <= tail_fill;
      end else if (direct) begin
        head_index <= '0;
        head_left  <= FILL_BITS'(1);
      end else if (send) begin
        head_index <= head_index + 1'b1;
        head_left  <= head_left - 1'b1;
      end
      if (spill) begin
        write_row <= write_row + 1'b1;
      end
      if (fetch) begin
        read_row <= read_row + 1'b1;
      end
      fetch_wait    <= fetch;
      merge_credits <= merge_credits + CREDIT_BITS'(merge_credit_return) - CREDIT_BITS'(send);
      release_valid <= send;
      entry_freed   <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The grant loop's count must keep the queue within DEPTH slots, the rows
  // within the table's share, and the top must return no more merge credits
  // than it was given; the benches run these checks in every cycle after
  // reset. The slot count is the sum of the parts, a fetched row counted
  // while it is on its way to the head.

  logic [COUNT_BITS-1:0] held;

  assign held = COUNT_BITS'(head_left) + COUNT_BITS'(tail_fill)
              + COUNT_BITS'(ROW_SLOTS) * (COUNT_BITS'(write_row - read_row) + COUNT_BITS'(fetch_wait));

  // The checks run from the first reset on: until a reset reaches this
  // module, which in the top comes some edges after the reset pin, its
  // registers hold any value. checks_on feeds nothing but the checks.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checks_on && !reset) begin
      assert (!(push_valid && !send && held >= COUNT_BITS'(DEPTH)))
        else $error("ciu_release_queue: slot released into a full queue");
      assert (!(spill && (write_row - read_row) == (ROW_BITS + 1)'(ROWS)))
        else $error("ciu_release_queue: row written into a full table share");
      assert (!(merge_credit_return && !send && merge_credits == CREDIT_BITS'(RELEASE_CREDITS)))
        else $error("ciu_release_queue: merge credit returned beyond the merge's FIFO");
    end
  end

endmodule
