// ============================================================================
// ciu_top.sv: completion reorder unit top level
// ============================================================================

module ciu_top (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  // Reserved header and record bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          cpl_valid,
  input  logic [23:0]   cpl_header,
  input  logic [511:0]  cpl_data,
  output logic          cpl_ready,

  input  logic          iss_valid,
  input  logic [31:0]   iss_record,
  output logic          iss_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]    rel_valid,
  output logic [21:0]   rel_tag,

  output logic [7:0]    egr_valid,
  output logic [1023:0] egr_data,
  output logic [55:0]   egr_tenant,
  output logic [7:0]    egr_stream,
  output logic [7:0]    egr_last,
  output logic [31:0]   egr_bytes,
  input  logic [7:0]    egr_ready,

  input  logic          ring_in_valid,
  input  logic [35:0]   ring_in_data,
  output logic          ring_in_ready,
  output logic          ring_out_valid,
  output logic [35:0]   ring_out_data,
  input  logic          ring_out_ready,

  input  logic          scan_en,
  input  logic          scan_mode,
  // Top chain inputs are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ciu_pkg::SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ciu_pkg::SCAN_PORTS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_rst;
  logic       ring_rst;
  // Equal to every slice's reset stage, so keep stops synthesis merging it
  // into one of them beside a far slice
  (* keep *) logic core_rst_late;
  logic       core_rst_later;
  logic       slice_side_reset;
  logic [2:0] reset_delay;
  logic       ready_enable;

  ciu_reset_sync u_core_reset_sync (
    .clock         (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_rst)
  );

  ciu_reset_sync u_ring_reset_sync (
    .clock         (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset         (ring_rst)
  );

  // Each slice takes its reset from a stage register beside it (g_stage[k]
  // below) and registers it again in its own reset stage, so a slice enters
  // and leaves reset two cycles after core_rst. Logic that takes slice
  // pulses stays in reset for those two more cycles, so no pulse from before
  // a slice's reset is taken. The ready ports stay low until every slice has
  // left reset.
  always_ff @(posedge core_clk) begin
    core_rst_late  <= core_rst;
    core_rst_later <= core_rst_late;
    if (core_rst) begin
      reset_delay <= 3'd0;
    end else begin
      reset_delay <= {reset_delay[1:0], 1'b1};
    end
  end

  assign slice_side_reset = core_rst | core_rst_late | core_rst_later;
  assign ready_enable     = reset_delay[2];

  // --------------------------------------------------------------------------
  // Completion and issue paths
  // --------------------------------------------------------------------------

  logic [7:0]   beat_event;
  logic [7:0]   cpl_trunk_valid;
  logic [7:0]   cpl_south_slot;
  logic [511:0] cpl_south_data;
  logic [7:0]   cpl_west_slot;
  logic [511:0] cpl_west_data;

  logic [7:0]   record_event;
  logic [7:0]   iss_trunk_valid;
  logic [7:0]   iss_south_slot;
  logic [6:0]   iss_south_tenant;
  logic         iss_south_stream;
  logic [5:0]   iss_south_length;
  logic [7:0]   iss_west_slot;
  logic [6:0]   iss_west_tenant;
  logic         iss_west_stream;
  logic [5:0]   iss_west_length;

  ciu_cpl_ingress u_cpl_ingress (
    .clock        (core_clk),
    .reset        (core_rst),
    .test_enable  (scan_en),
    .ready_enable (ready_enable),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_header[10:0]),
    .cpl_data     (cpl_data),
    .cpl_ready    (cpl_ready),
    .decode_valid (beat_event),
    .trunk_valid  (cpl_trunk_valid),
    .south_slot   (cpl_south_slot),
    .south_data   (cpl_south_data),
    .west_slot    (cpl_west_slot),
    .west_data    (cpl_west_data)
  );

  logic [7:0] slice_iss_credit;

  ciu_iss_ingress u_iss_ingress (
    .clock        (core_clk),
    .reset        (core_rst),
    .credit_reset (slice_side_reset),
    .test_enable  (scan_en),
    .ready_enable (ready_enable),
    .iss_valid    (iss_valid),
    .iss_record   (iss_record[24:0]),
    .iss_ready    (iss_ready),
    .iss_credit   (slice_iss_credit),
    .decode_valid (record_event),
    .trunk_valid  (iss_trunk_valid),
    .south_slot   (iss_south_slot),
    .south_tenant (iss_south_tenant),
    .south_stream (iss_south_stream),
    .south_length (iss_south_length),
    .west_slot    (iss_west_slot),
    .west_tenant  (iss_west_tenant),
    .west_stream  (iss_west_stream),
    .west_length  (iss_west_length)
  );

  // --------------------------------------------------------------------------
  // Slice stages
  // --------------------------------------------------------------------------

  // Every slice takes its beats and records from registers of its own, placed
  // beside its pins. One cycle cannot carry a trunk to the far end of its leg
  // and on into the slice, so the trunk only has to reach these registers.
  // The slices connect to g_stage[k] by name, so that every stage register
  // keeps its slice's index after synthesis.
  for (genvar k = 0; k < ciu_pkg::SLICES; k++) begin : g_stage
    localparam bit WEST = k >= 4;

    logic         beat_valid;
    logic         beat_clock;
    logic [7:0]   beat_slot;
    logic [511:0] beat_data;

    logic         record_valid;
    logic         record_clock;

    // The slice's reset, registered beside the slice like its beats: from
    // the synchronizer at the elbow, one cycle did not reach slice 7's
    // core_rst pin (sign-off of run T15: -279.8 ps at SS, review case P3).
    // The eight copies are equal, so keep stops synthesis merging them.
    (* keep *) logic reset_stage;
    logic [7:0]   record_slot;
    logic [6:0]   record_tenant;
    logic         record_stream;
    logic [5:0]   record_length;

    always_ff @(posedge core_clk) begin
      reset_stage <= core_rst;
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        beat_valid   <= 1'b0;
        record_valid <= 1'b0;
      end else begin
        beat_valid   <= cpl_trunk_valid[k];
        record_valid <= iss_trunk_valid[k];
      end
    end

    ciu_clock_gate u_beat_gate (
      .clock       (core_clk),
      .enable      (cpl_trunk_valid[k]),
      .test_enable (scan_en),
      .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_slot <= WEST ? cpl_west_slot : cpl_south_slot;
      beat_data <= WEST ? cpl_west_data : cpl_south_data;
    end

    ciu_clock_gate u_record_gate (
      .clock       (core_clk),
      .enable      (iss_trunk_valid[k]),
      .test_enable (scan_en),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record_slot   <= WEST ? iss_west_slot : iss_south_slot;
      record_tenant <= WEST ? iss_west_tenant : iss_south_tenant;
      record_stream <= WEST ? iss_west_stream : iss_south_stream;
      record_length <= WEST ? iss_west_length : iss_south_length;
    end
  end

  // --------------------------------------------------------------------------
  // Released tags
  // --------------------------------------------------------------------------

  logic [7:0]  slice_rel_valid;
  logic [63:0] slice_rel_slot;
  logic [7:0]  slice_rel_credit;

  ciu_rel_merge u_rel_merge (
    .clock          (core_clk),
    .reset          (slice_side_reset),
    .release_valid  (slice_rel_valid),
    .release_slot   (slice_rel_slot),
    .release_credit (slice_rel_credit),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  // Link k runs into node k: 0 master to top node, 1 top node to slice 0,
  // k+2 slice k to slice k+1, 9 slice 7 back to the master.
  logic        link_valid [10];
  logic [35:0] link_data [10];
  logic        link_ready [10];

  ciu_ring_master u_ring_master (
    .ring_clock     (ring_clk),
    .ring_reset     (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .send_valid     (link_valid[0]),
    .send_data      (link_data[0]),
    .send_ready     (link_ready[0]),
    .return_valid   (link_valid[9]),
    .return_data    (link_data[9]),
    .return_ready   (link_ready[9])
  );

  logic        reg_valid;
  logic        reg_write;
  logic [12:0] reg_address;
  logic [15:0] reg_read_data;
  logic        reg_error;

  // Every top register is read only, so the write data is not used.
  /* verilator lint_off PINCONNECTEMPTY */
  ciu_ring_node u_ring_node (
    .ring_clock     (ring_clk),
    .ring_reset     (ring_rst),
    .core_clock     (core_clk),
    .core_reset     (slice_side_reset),
    .in_valid       (link_valid[0]),
    .in_data        (link_data[0]),
    .in_ready       (link_ready[0]),
    .out_valid      (link_valid[1]),
    .out_data       (link_data[1]),
    .out_ready      (link_ready[1]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [7:0] slice_cpl_drop;
  logic [7:0] slice_iss_drop;

  ciu_counters u_counters (
    .clock         (core_clk),
    .reset         (slice_side_reset),
    .beat_event    (beat_event),
    .record_event  (record_event),
    .egress_valid  (egr_valid),
    .egress_ready  (egr_ready),
    .release_valid (slice_rel_valid),
    .beat_drop     (slice_cpl_drop),
    .record_drop   (slice_iss_drop),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Tenant field
  // Tenant indices stay below TENANTS, so the field's upper bits are tied low
  // here rather than taken from the slices, whose views have no arc for a
  // constant pin.
  localparam int TENANT_BITS = $clog2(ciu_pkg::TENANTS);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] slice_tenant [ciu_pkg::SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < ciu_pkg::SLICES; k++) begin : g_tenant
    assign egr_tenant[7*k +: 7] = 7'(slice_tenant[k][TENANT_BITS-1:0]);
  end

  // Top chains are stitched by the flow, so their ports carry nothing here.
  assign scan_out[ciu_pkg::SCAN_PORTS-1:ciu_pkg::SLICES*ciu_pkg::SLICE_CHAINS] = '0;

  ciu_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[0].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[0].beat_valid),
    .cpl_slot       (g_stage[0].beat_slot),
    .cpl_data       (g_stage[0].beat_data),
    .cpl_drop       (slice_cpl_drop[0]),
    .iss_valid      (g_stage[0].record_valid),
    .iss_slot       (g_stage[0].record_slot),
    .iss_tenant     (g_stage[0].record_tenant),
    .iss_stream     (g_stage[0].record_stream),
    .iss_length     (g_stage[0].record_length),
    .iss_credit     (slice_iss_credit[0]),
    .iss_drop       (slice_iss_drop[0]),
    .rel_valid      (slice_rel_valid[0]),
    .rel_slot       (slice_rel_slot[7:0]),
    .rel_credit     (slice_rel_credit[0]),
    .egr_valid      (egr_valid[0]),
    .egr_data       (egr_data[127:0]),
    .egr_tenant     (slice_tenant[0]),
    .egr_stream     (egr_stream[0]),
    .egr_last       (egr_last[0]),
    .egr_bytes      (egr_bytes[3:0]),
    .egr_ready      (egr_ready[0]),
    .ring_in_valid  (link_valid[1]),
    .ring_in_data   (link_data[1]),
    .ring_in_ready  (link_ready[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_data  (link_data[2]),
    .ring_out_ready (link_ready[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0])
  );

  ciu_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[1].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[1].beat_valid),
    .cpl_slot       (g_stage[1].beat_slot),
    .cpl_data       (g_stage[1].beat_data),
    .cpl_drop       (slice_cpl_drop[1]),
    .iss_valid      (g_stage[1].record_valid),
    .iss_slot       (g_stage[1].record_slot),
    .iss_tenant     (g_stage[1].record_tenant),
    .iss_stream     (g_stage[1].record_stream),
    .iss_length     (g_stage[1].record_length),
    .iss_credit     (slice_iss_credit[1]),
    .iss_drop       (slice_iss_drop[1]),
    .rel_valid      (slice_rel_valid[1]),
    .rel_slot       (slice_rel_slot[15:8]),
    .rel_credit     (slice_rel_credit[1]),
    .egr_valid      (egr_valid[1]),
    .egr_data       (egr_data[255:128]),
    .egr_tenant     (slice_tenant[1]),
    .egr_stream     (egr_stream[1]),
    .egr_last       (egr_last[1]),
    .egr_bytes      (egr_bytes[7:4]),
    .egr_ready      (egr_ready[1]),
    .ring_in_valid  (link_valid[2]),
    .ring_in_data   (link_data[2]),
    .ring_in_ready  (link_ready[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_data  (link_data[3]),
    .ring_out_ready (link_ready[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12])
  );

  ciu_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[2].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[2].beat_valid),
    .cpl_slot       (g_stage[2].beat_slot),
    .cpl_data       (g_stage[2].beat_data),
    .cpl_drop       (slice_cpl_drop[2]),
    .iss_valid      (g_stage[2].record_valid),
    .iss_slot       (g_stage[2].record_slot),
    .iss_tenant     (g_stage[2].record_tenant),
    .iss_stream     (g_stage[2].record_stream),
    .iss_length     (g_stage[2].record_length),
    .iss_credit     (slice_iss_credit[2]),
    .iss_drop       (slice_iss_drop[2]),
    .rel_valid      (slice_rel_valid[2]),
    .rel_slot       (slice_rel_slot[23:16]),
    .rel_credit     (slice_rel_credit[2]),
    .egr_valid      (egr_valid[2]),
    .egr_data       (egr_data[383:256]),
    .egr_tenant     (slice_tenant[2]),
    .egr_stream     (egr_stream[2]),
    .egr_last       (egr_last[2]),
    .egr_bytes      (egr_bytes[11:8]),
    .egr_ready      (egr_ready[2]),
    .ring_in_valid  (link_valid[3]),
    .ring_in_data   (link_data[3]),
    .ring_in_ready  (link_ready[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_data  (link_data[4]),
    .ring_out_ready (link_ready[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24])
  );

  ciu_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[3].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[3].beat_valid),
    .cpl_slot       (g_stage[3].beat_slot),
    .cpl_data       (g_stage[3].beat_data),
    .cpl_drop       (slice_cpl_drop[3]),
    .iss_valid      (g_stage[3].record_valid),
    .iss_slot       (g_stage[3].record_slot),
    .iss_tenant     (g_stage[3].record_tenant),
    .iss_stream     (g_stage[3].record_stream),
    .iss_length     (g_stage[3].record_length),
    .iss_credit     (slice_iss_credit[3]),
    .iss_drop       (slice_iss_drop[3]),
    .rel_valid      (slice_rel_valid[3]),
    .rel_slot       (slice_rel_slot[31:24]),
    .rel_credit     (slice_rel_credit[3]),
    .egr_valid      (egr_valid[3]),
    .egr_data       (egr_data[511:384]),
    .egr_tenant     (slice_tenant[3]),
    .egr_stream     (egr_stream[3]),
    .egr_last       (egr_last[3]),
    .egr_bytes      (egr_bytes[15:12]),
    .egr_ready      (egr_ready[3]),
    .ring_in_valid  (link_valid[4]),
    .ring_in_data   (link_data[4]),
    .ring_in_ready  (link_ready[4]),
    .ring_out_valid (link_valid[5]),
    .ring_out_data  (link_data[5]),
    .ring_out_ready (link_ready[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36])
  );

  ciu_slice u_slice4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[4].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[4].beat_valid),
    .cpl_slot       (g_stage[4].beat_slot),
    .cpl_data       (g_stage[4].beat_data),
    .cpl_drop       (slice_cpl_drop[4]),
    .iss_valid      (g_stage[4].record_valid),
    .iss_slot       (g_stage[4].record_slot),
    .iss_tenant     (g_stage[4].record_tenant),
    .iss_stream     (g_stage[4].record_stream),
    .iss_length     (g_stage[4].record_length),
    .iss_credit     (slice_iss_credit[4]),
    .iss_drop       (slice_iss_drop[4]),
    .rel_valid      (slice_rel_valid[4]),
    .rel_slot       (slice_rel_slot[39:32]),
    .rel_credit     (slice_rel_credit[4]),
    .egr_valid      (egr_valid[4]),
    .egr_data       (egr_data[639:512]),
    .egr_tenant     (slice_tenant[4]),
    .egr_stream     (egr_stream[4]),
    .egr_last       (egr_last[4]),
    .egr_bytes      (egr_bytes[19:16]),
    .egr_ready      (egr_ready[4]),
    .ring_in_valid  (link_valid[5]),
    .ring_in_data   (link_data[5]),
    .ring_in_ready  (link_ready[5]),
    .ring_out_valid (link_valid[6]),
    .ring_out_data  (link_data[6]),
    .ring_out_ready (link_ready[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[59:48]),
    .scan_out       (scan_out[59:48])
  );

  ciu_slice u_slice5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[5].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[5].beat_valid),
    .cpl_slot       (g_stage[5].beat_slot),
    .cpl_data       (g_stage[5].beat_data),
    .cpl_drop       (slice_cpl_drop[5]),
    .iss_valid      (g_stage[5].record_valid),
    .iss_slot       (g_stage[5].record_slot),
    .iss_tenant     (g_stage[5].record_tenant),
    .iss_stream     (g_stage[5].record_stream),
    .iss_length     (g_stage[5].record_length),
    .iss_credit     (slice_iss_credit[5]),
    .iss_drop       (slice_iss_drop[5]),
    .rel_valid      (slice_rel_valid[5]),
    .rel_slot       (slice_rel_slot[47:40]),
    .rel_credit     (slice_rel_credit[5]),
    .egr_valid      (egr_valid[5]),
    .egr_data       (egr_data[767:640]),
    .egr_tenant     (slice_tenant[5]),
    .egr_stream     (egr_stream[5]),
    .egr_last       (egr_last[5]),
    .egr_bytes      (egr_bytes[23:20]),
    .egr_ready      (egr_ready[5]),
    .ring_in_valid  (link_valid[6]),
    .ring_in_data   (link_data[6]),
    .ring_in_ready  (link_ready[6]),
    .ring_out_valid (link_valid[7]),
    .ring_out_data  (link_data[7]),
    .ring_out_ready (link_ready[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[71:60]),
    .scan_out       (scan_out[71:60])
  );

  ciu_slice u_slice6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[6].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[6].beat_valid),
    .cpl_slot       (g_stage[6].beat_slot),
    .cpl_data       (g_stage[6].beat_data),
    .cpl_drop       (slice_cpl_drop[6]),
    .iss_valid      (g_stage[6].record_valid),
    .iss_slot       (g_stage[6].record_slot),
    .iss_tenant     (g_stage[6].record_tenant),
    .iss_stream     (g_stage[6].record_stream),
    .iss_length     (g_stage[6].record_length),
    .iss_credit     (slice_iss_credit[6]),
    .iss_drop       (slice_iss_drop[6]),
    .rel_valid      (slice_rel_valid[6]),
    .rel_slot       (slice_rel_slot[55:48]),
    .rel_credit     (slice_rel_credit[6]),
    .egr_valid      (egr_valid[6]),
    .egr_data       (egr_data[895:768]),
    .egr_tenant     (slice_tenant[6]),
    .egr_stream     (egr_stream[6]),
    .egr_last       (egr_last[6]),
    .egr_bytes      (egr_bytes[27:24]),
    .egr_ready      (egr_ready[6]),
    .ring_in_valid  (link_valid[7]),
    .ring_in_data   (link_data[7]),
    .ring_in_ready  (link_ready[7]),
    .ring_out_valid (link_valid[8]),
    .ring_out_data  (link_data[8]),
    .ring_out_ready (link_ready[8]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[83:72]),
    .scan_out       (scan_out[83:72])
  );

  ciu_slice u_slice7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (g_stage[7].reset_stage),
    .ring_rst       (ring_rst),
    .cpl_valid      (g_stage[7].beat_valid),
    .cpl_slot       (g_stage[7].beat_slot),
    .cpl_data       (g_stage[7].beat_data),
    .cpl_drop       (slice_cpl_drop[7]),
    .iss_valid      (g_stage[7].record_valid),
    .iss_slot       (g_stage[7].record_slot),
    .iss_tenant     (g_stage[7].record_tenant),
    .iss_stream     (g_stage[7].record_stream),
    .iss_length     (g_stage[7].record_length),
    .iss_credit     (slice_iss_credit[7]),
    .iss_drop       (slice_iss_drop[7]),
    .rel_valid      (slice_rel_valid[7]),
    .rel_slot       (slice_rel_slot[63:56]),
    .rel_credit     (slice_rel_credit[7]),
    .egr_valid      (egr_valid[7]),
    .egr_data       (egr_data[1023:896]),
    .egr_tenant     (slice_tenant[7]),
    .egr_stream     (egr_stream[7]),
    .egr_last       (egr_last[7]),
    .egr_bytes      (egr_bytes[31:28]),
    .egr_ready      (egr_ready[7]),
    .ring_in_valid  (link_valid[8]),
    .ring_in_data   (link_data[8]),
    .ring_in_ready  (link_ready[8]),
    .ring_out_valid (link_valid[9]),
    .ring_out_data  (link_data[9]),
    .ring_out_ready (link_ready[9]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[95:84]),
    .scan_out       (scan_out[95:84])
  );

endmodule
