// ============================================================================
// ciu_release_queue.sv: the slice's queue of released slots
// ============================================================================
// Every slot whose last chunk the grant loop grants is written here, one
// cycle after the grant, in grant order. The queue sends its oldest slot to
// the top's release merge whenever it holds one and the merge has room for
// it: it keeps one merge credit for each entry of the merge's FIFO of this
// slice (RELEASE_CREDITS), spends one on each slot sent and gets one back on
// rel_credit.
//
// The grant loop takes one entry of this queue before it grants a last chunk
// (u_dwrr's release count, RELEASE_QUEUE at reset), and gets it back through
// entry_freed one cycle after the entry's slot has been sent. The queue
// therefore never overflows; the assertion below checks it in every cycle.
// RELEASE_QUEUE holds the backlog of 64-byte slots at any weights while
// every slice drains; shorter slots are limited by the release lanes.

module ciu_release_queue
  import ciu_pkg::*;
#(
  localparam int DEPTH        = RELEASE_QUEUE,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS   = $clog2(DEPTH + 1),
  localparam int CREDIT_BITS  = $clog2(RELEASE_CREDITS + 1)
) (
  input  logic       clock,
  input  logic       reset,

  // Released slots, in grant order
  input  logic       push_valid,
  input  logic [7:0] push_slot,

  // Merge credit, returned by the top (registered in the slice)
  input  logic       merge_credit_return,

  // To the top's release merge (registered)
  output logic       release_valid,
  output logic [7:0] release_slot,

  // One queue entry freed, back to the grant loop's release count
  output logic       entry_freed
);

  logic [7:0]              entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [CREDIT_BITS-1:0]  merge_credits;
  logic                    send;

  // A returning merge credit can be spent in the cycle it arrives
  assign send = (occupancy != '0) & ((merge_credits != '0) | merge_credit_return);

  always_ff @(posedge clock) begin
    if (push_valid) begin
      entry[write_pointer] <= push_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      merge_credits <= CREDIT_BITS'(RELEASE_CREDITS);
      release_valid <= 1'b0;
      entry_freed   <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy     <= occupancy + COUNT_BITS'(push_valid) - COUNT_BITS'(send);
      merge_credits <= merge_credits + CREDIT_BITS'(merge_credit_return) - CREDIT_BITS'(send);
      release_valid <= send;
      entry_freed   <= send;
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      release_slot <= entry[read_pointer];
    end
  end

  // The grant loop's count must keep the queue from overflowing, and the top
  // must return no more merge credits than it was given; the benches run
  // these checks in every cycle after reset.
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(push_valid && !send && occupancy == COUNT_BITS'(DEPTH)))
        else $error("ciu_release_queue: slot released into a full queue");
      assert (!(merge_credit_return && !send && merge_credits == CREDIT_BITS'(RELEASE_CREDITS)))
        else $error("ciu_release_queue: merge credit returned beyond the merge's FIFO");
    end
  end

endmodule
