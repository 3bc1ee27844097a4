// ============================================================================
// ciu_pkg.sv: slice size and shared widths
// ============================================================================

package ciu_pkg;

  // Slice size
  localparam int TENANTS      = 48;
  localparam int STREAMS      = 2 * TENANTS;
  localparam int SLOTS        = 256;
  localparam int SLICES       = 8;

  // Scan chains
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CHAINS   = 8;
  localparam int SCAN_PORTS   = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Release credits, one per entry of the top's release FIFO of a slice
  localparam int RELEASE_CREDITS = 8;

  // Entries of a slice's release queue. With 64-byte slots a slice grants at
  // most n/4 + 3/4 STREAMS last chunks in any n cycles while the lanes take
  // n/4 of its tags, so 3/4 STREAMS wait at most: the top's FIFO holds
  // RELEASE_CREDITS of them, and two more are between the grant and the queue.
  localparam int RELEASE_QUEUE = 3 * STREAMS / 4 - RELEASE_CREDITS + 2;

  // The release queue keeps its backlog in rows of the stream table that no
  // tenant uses, RELEASE_ROW_SLOTS slots to a row in the row's upper half. A
  // row is written only when full, so at most RELEASE_QUEUE / RELEASE_ROW_SLOTS
  // rows are ever held.
  localparam int RELEASE_ROW_SLOTS = 4;
  localparam int RELEASE_ROWS      = RELEASE_QUEUE / RELEASE_ROW_SLOTS;
  localparam int RELEASE_ROW_BASE  = 64;

  // Weights
  localparam logic [5:0] WEIGHT_RESET = 6'd3;

endpackage
