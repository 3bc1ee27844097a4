// ============================================================================
// ciu_slice.sv: slice partition, 256 slots and tenant scheduler
// ============================================================================

module ciu_slice
  import ciu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      ring_clk,
  input  logic                      core_rst,
  input  logic                      ring_rst,

  // Completions
  input  logic                      cpl_valid,
  input  logic [7:0]                cpl_slot,
  input  logic [511:0]              cpl_data,
  output logic                      cpl_drop,

  // Issue records
  input  logic                      iss_valid,
  input  logic [7:0]                iss_slot,
  input  logic [6:0]                iss_tenant,
  input  logic                      iss_stream,
  input  logic [5:0]                iss_length,
  output logic                      iss_credit,
  output logic                      iss_drop,

  // Released tags
  output logic                      rel_valid,
  output logic [7:0]                rel_slot,
  input  logic                      rel_credit,

  // Egress
  output logic                      egr_valid,
  output logic [127:0]              egr_data,
  output logic [6:0]                egr_tenant,
  output logic                      egr_stream,
  output logic                      egr_last,
  output logic [3:0]                egr_bytes,
  input  logic                      egr_ready,

  // Register ring
  input  logic                      ring_in_valid,
  input  logic [35:0]               ring_in_data,
  output logic                      ring_in_ready,
  output logic                      ring_out_valid,
  output logic [35:0]               ring_out_data,
  input  logic                      ring_out_ready,

  // Scan
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_mode,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  localparam int TENANT_BITS = $clog2(TENANTS);
  localparam int STREAM_BITS = TENANT_BITS + 1;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  logic core_reset;
  logic ring_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         beat_valid;
  logic [7:0]   beat_slot;
  logic [511:0] beat_data;
  logic         beat_clock;
  logic         issue_valid;
  logic [7:0]   issue_slot;
  logic [6:0]   issue_tenant;
  logic         issue_stream;
  logic [5:0]   issue_length;
  logic         release_credit;
  logic         released_valid;
  logic [7:0]   released_slot;
  logic         release_entry_freed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      issue_valid <= 1'b0;
      release_credit <= 1'b0;
    end else begin
      beat_valid <= cpl_valid;
      issue_valid <= iss_valid;
      release_credit <= rel_credit;
    end
  end

  ciu_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (cpl_valid),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_slot <= cpl_slot;
    beat_data <= cpl_data;
  end

  always_ff @(posedge core_clk) begin
    issue_slot <= iss_slot;
    issue_tenant <= iss_tenant;
    issue_stream <= iss_stream;
    issue_length <= iss_length;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                     beat_accept;
  logic                     beat_issued;
  logic                     beat_arrived;
  logic                     beat_head_hit;
  logic [STREAM_BITS-1:0]   beat_head_stream;

  logic                     entry_write;
  logic                     entry_issued;

  logic                     link_done;
  logic [STREAM_BITS-1:0]   link_stream;
  logic [7:0]               link_slot;
  logic [5:0]               link_length;
  logic [7:0]               link_tail;
  logic                     link_head_valid;

  logic [STREAMS-1:0]       stream_ready;
  logic [STREAMS-1:0]       stream_last;
  logic [STREAMS-1:0]       stream_next_known;
  logic [STREAMS-1:0]       stream_next_linked;
  logic [STREAMS-1:0][7:0]  stream_head;
  logic [STREAMS-1:0][7:0]  stream_next;
  logic [STREAMS-1:0][5:0]  stream_length;
  logic [STREAMS-1:0][1:0]  stream_chunk;
  logic [STREAMS-1:0]       grant_stream;

  logic                     read_allowed;
  logic [3:0][127:0]        bank_data;
  logic                     bypass_valid;
  logic [STREAMS-1:0]       bypass_line;
  logic [127:0]             bypass_data;
  logic                     bypass_used;

  logic                     grant_valid;
  logic [TENANT_BITS-1:0]   grant_tenant;
  logic                     grant_stream_bit;
  logic [7:0]               grant_slot;
  logic [1:0]               grant_chunk;
  logic [3:0]               grant_last_bytes;
  logic                     grant_last;
  logic                     grant_bypass;

  logic                     refill_request;
  logic [STREAM_BITS-1:0]   refill_request_stream;
  logic [7:0]               refill_request_slot;
  logic                     refill_valid;
  logic [STREAM_BITS-1:0]   refill_stream;
  logic [7:0]               refill_slot;
  logic [5:0]               refill_length;

  logic                     egress_credit_return;

  logic                     table_access;
  logic                     table_write;
  logic [$clog2(RELEASE_ROWS)-1:0] table_row;
  logic [8*RELEASE_ROW_SLOTS-1:0]  table_write_data;
  logic [8*RELEASE_ROW_SLOTS-1:0]  table_read_data;

  logic                     reg_valid;
  logic                     reg_write;
  logic [12:0]              reg_address;
  logic [15:0]              reg_write_data;
  logic [15:0]              reg_read_data;
  logic                     reg_error;

  ciu_issue_queue u_issue_queue (
    .clock             (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_tenant      (issue_tenant),
    .issue_stream      (issue_stream),
    .issue_length      (issue_length),
    .issue_slot_issued (entry_issued),
    .entry_write       (entry_write),
    .issue_credit      (iss_credit),
    .issue_drop        (iss_drop),
    .link_head_valid   (link_head_valid),
    .link_done         (link_done),
    .link_stream       (link_stream),
    .link_slot         (link_slot),
    .link_length       (link_length),
    .link_tail         (link_tail),
    .refill_read       (refill_request),
    .refill_address    (refill_request_slot),
    .refill_slot       (refill_slot),
    .refill_length     (refill_length),
    .release_access     (table_access),
    .release_write      (table_write),
    .release_row        (table_row),
    .release_write_data (table_write_data),
    .release_read_data  (table_read_data)
  );

  ciu_cbuf u_cbuf (
    .clock            (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_data        (beat_data),
    .beat_issued      (beat_issued),
    .beat_arrived     (beat_arrived),
    .beat_head_hit    (beat_head_hit),
    .beat_head_stream (beat_head_stream),
    .beat_accept      (beat_accept),
    .beat_drop        (cpl_drop),
    .grant_valid      (grant_valid),
    .grant_bypass     (grant_bypass),
    .grant_slot       (grant_slot),
    .grant_chunk      (grant_chunk),
    .read_allowed     (read_allowed),
    .bank_data        (bank_data),
    .bypass_used      (bypass_used),
    .bypass_valid     (bypass_valid),
    .bypass_line      (bypass_line),
    .bypass_data      (bypass_data)
  );

  ciu_ready_tracker u_ready_tracker (
    .clock              (core_clk),
    .reset              (core_reset),
    .beat_slot          (beat_slot),
    .beat_accept        (beat_accept),
    .beat_issued        (beat_issued),
    .beat_arrived       (beat_arrived),
    .beat_head_hit      (beat_head_hit),
    .beat_head_stream   (beat_head_stream),
    .entry_slot         (issue_slot),
    .entry_write        (entry_write),
    .entry_issued       (entry_issued),
    .link_done          (link_done),
    .link_stream        (link_stream),
    .link_slot          (link_slot),
    .link_length        (link_length),
    .link_tail          (link_tail),
    .link_head_valid    (link_head_valid),
    .grant_stream       (grant_stream),
    .release_valid      (grant_valid & grant_last),
    .release_slot       (grant_slot),
    .refill_valid       (refill_valid),
    .refill_stream      (refill_stream),
    .refill_slot        (refill_slot),
    .refill_length      (refill_length),
    .stream_ready       (stream_ready),
    .stream_last        (stream_last),
    .stream_next_known  (stream_next_known),
    .stream_next_linked (stream_next_linked),
    .stream_head        (stream_head),
    .stream_next        (stream_next),
    .stream_length      (stream_length),
    .stream_chunk       (stream_chunk)
  );

  ciu_dwrr u_dwrr (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .stream_ready          (stream_ready),
    .stream_last           (stream_last),
    .stream_next_known     (stream_next_known),
    .stream_next_linked    (stream_next_linked),
    .stream_head           (stream_head),
    .stream_next           (stream_next),
    .stream_length         (stream_length),
    .stream_chunk          (stream_chunk),
    .grant_stream          (grant_stream),
    .read_allowed          (read_allowed),
    .bypass_valid          (bypass_valid),
    .bypass_line           (bypass_line),
    .bypass_used           (bypass_used),
    .egress_credit_return  (egress_credit_return),
    .release_credit_return (release_entry_freed),
    .grant_valid           (grant_valid),
    .grant_tenant          (grant_tenant),
    .grant_stream_bit      (grant_stream_bit),
    .grant_slot            (grant_slot),
    .grant_chunk           (grant_chunk),
    .grant_last_bytes      (grant_last_bytes),
    .grant_last            (grant_last),
    .grant_bypass          (grant_bypass),
    .refill_valid          (refill_request),
    .refill_stream         (refill_request_stream),
    .refill_slot           (refill_request_slot),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .reg_error             (reg_error)
  );

  ciu_egress u_egress (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .grant_valid           (grant_valid),
    .grant_tenant          (grant_tenant),
    .grant_stream_bit      (grant_stream_bit),
    .grant_slot            (grant_slot),
    .grant_chunk           (grant_chunk),
    .grant_last_bytes      (grant_last_bytes),
    .grant_last            (grant_last),
    .grant_bypass          (grant_bypass),
    .bank_data             (bank_data),
    .bypass_data           (bypass_data),
    .refill_request        (refill_request),
    .refill_request_stream (refill_request_stream),
    .refill_valid          (refill_valid),
    .refill_stream         (refill_stream),
    .egress_credit_return  (egress_credit_return),
    .egress_valid          (egr_valid),
    .egress_data           (egr_data),
    .egress_tenant         (egr_tenant),
    .egress_stream         (egr_stream),
    .egress_last           (egr_last),
    .egress_bytes          (egr_bytes),
    .egress_ready          (egr_ready),
    .release_valid         (released_valid),
    .release_slot          (released_slot)
  );

  // Released slots wait here, in grant order, for room in the top's merge;
  // the backlog is kept in spare rows of the issue queue's stream table
  ciu_release_queue u_release_queue (
    .clock               (core_clk),
    .reset               (core_reset),
    .push_valid          (released_valid),
    .push_slot           (released_slot),
    .merge_credit_return (release_credit),
    .release_valid       (rel_valid),
    .release_slot        (rel_slot),
    .entry_freed         (release_entry_freed),
    .table_access        (table_access),
    .table_write         (table_write),
    .table_row           (table_row),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic        ring_hold_valid;
  logic [35:0] ring_hold_data;
  logic        ring_hold_load;
  logic        node_in_ready;
  logic        node_out_valid;
  logic [35:0] node_out_data;
  logic        node_out_ready;

  // Input hold register: one flit at a time, ready only while it is empty
  assign ring_hold_load = ring_in_valid & ring_in_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_hold_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      if (ring_hold_load) begin
        ring_hold_valid <= 1'b1;
      end else if (node_in_ready) begin
        ring_hold_valid <= 1'b0;
      end
      ring_in_ready <= ~ring_hold_load & (~ring_hold_valid | node_in_ready);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_hold_load) begin
      ring_hold_data <= ring_in_data;
    end
  end

  // Output register, enabled by ring_out_ready straight from the port
  assign node_out_ready = ~ring_out_valid | ring_out_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else if (node_out_ready) begin
      ring_out_valid <= node_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_out_valid & node_out_ready) begin
      ring_out_data <= node_out_data;
    end
  end

  ciu_ring_node u_ring_node (
    .ring_clock     (ring_clk),
    .ring_reset     (ring_reset),
    .core_clock     (core_clk),
    .core_reset     (core_reset),
    .in_valid       (ring_hold_valid),
    .in_data        (ring_hold_data),
    .in_ready       (node_in_ready),
    .out_valid      (node_out_valid),
    .out_data       (node_out_data),
    .out_ready      (node_out_ready),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

endmodule
