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

  // Entries of a slice's release queue, one per stream: the slots that end
  // in one deficit round-robin round with 64-byte slots at the reset weights
  localparam int RELEASE_QUEUE = STREAMS;

  // Weights
  localparam logic [5:0] WEIGHT_RESET = 6'd3;

endpackage
