// ============================================================================
// xprop_slice_tb.sv: four-state reset test of ciu_slice
// ============================================================================

`timescale 1ps/1ps

module xprop_slice_tb;

  localparam int CORE_HALF   = 588;
  localparam int RING_HALF   = 2500;
  localparam int RING_OFFSET = 1700;
  // Shortest reset that the specification allows, in edges of each clock
  localparam int RESET_EDGES = 3;
  localparam int RUN_CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst;
  logic         ring_rst;
  logic         cpl_valid;
  logic [7:0]   cpl_slot;
  logic [511:0] cpl_data;
  wire          cpl_drop;
  logic         iss_valid;
  logic [7:0]   iss_slot;
  logic [6:0]   iss_tenant;
  logic         iss_stream;
  logic [5:0]   iss_length;
  wire          iss_credit;
  wire          iss_drop;
  wire          rel_valid;
  wire  [7:0]   rel_slot;
  logic         rel_credit;
  wire          egr_valid;
  wire  [127:0] egr_data;
  wire  [6:0]   egr_tenant;
  wire          egr_stream;
  wire          egr_last;
  wire  [3:0]   egr_bytes;
  logic         egr_ready;
  logic         ring_in_valid;
  logic [35:0]  ring_in_data;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [35:0]  ring_out_data;
  logic         ring_out_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  ciu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst),
    .ring_rst       (ring_rst),
    .cpl_valid      (cpl_valid),
    .cpl_slot       (cpl_slot),
    .cpl_data       (cpl_data),
    .cpl_drop       (cpl_drop),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_tenant     (iss_tenant),
    .iss_stream     (iss_stream),
    .iss_length     (iss_length),
    .iss_credit     (iss_credit),
    .iss_drop       (iss_drop),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .rel_credit     (rel_credit),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_tenant     (egr_tenant),
    .egr_stream     (egr_stream),
    .egr_last       (egr_last),
    .egr_bytes      (egr_bytes),
    .egr_ready      (egr_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // The resets come from the top's synchronizers, so they are synchronous
  // and active high. Both are high from power-up, each for exactly
  // RESET_EDGES rising edges of its own clock, the shortest pulse that the
  // top gives. Outputs are checked from the first edge that samples the
  // reset low.

  logic core_checked;
  logic ring_checked;
  int   core_cycle;
  int   ring_cycle;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    core_rst = 1'b1;
    core_checked = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    ring_rst = 1'b1;
    ring_checked = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  // No valid or credit is raised, so every field that a valid qualifies
  // stays X. The ready inputs take random values, changed between edges.

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cpl_valid = 1'b0;
    cpl_slot = 'x;
    cpl_data = 'x;
    iss_valid = 1'b0;
    iss_slot = 'x;
    iss_tenant = 'x;
    iss_stream = 'x;
    iss_length = 'x;
    rel_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    egr_ready = 1'($random(seed));
    ring_out_ready = 1'($random(seed));
  end

  always @(negedge core_clk) begin
    egr_ready <= 1'($random(seed));
  end

  always @(negedge ring_clk) begin
    ring_out_ready <= 1'($random(seed));
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Valid and ready outputs, credit and drop pulses, every other one-bit
  // output, and scan_out, which is tied in func mode. Data that a valid
  // qualifies (rel_slot, egr_data, egr_tenant, egr_bytes, ring_out_data) may
  // be X while its valid is 0. Each is sampled at every falling edge of its
  // clock.

  localparam int CONTROLS = 10;

  string names   [CONTROLS];
  string domains [CONTROLS];
  int    samples [CONTROLS];
  int    unknown [CONTROLS];
  int    first   [CONTROLS];

  task automatic note(input int index, input string name, input string domain, input logic bad,
                      input int cycle);
    names[index] = name;
    domains[index] = domain;
    samples[index] = samples[index] + 1;
    if (bad) begin
      if (unknown[index] == 0) begin
        first[index] = cycle;
      end
      unknown[index] = unknown[index] + 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      note(0, "cpl_drop", "core", $isunknown(cpl_drop), core_cycle);
      note(1, "iss_credit", "core", $isunknown(iss_credit), core_cycle);
      note(2, "iss_drop", "core", $isunknown(iss_drop), core_cycle);
      note(3, "rel_valid", "core", $isunknown(rel_valid), core_cycle);
      note(4, "egr_valid", "core", $isunknown(egr_valid), core_cycle);
      note(5, "egr_stream", "core", $isunknown(egr_stream), core_cycle);
      note(6, "egr_last", "core", $isunknown(egr_last), core_cycle);
      note(7, "scan_out", "core", $isunknown(scan_out), core_cycle);
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      note(8, "ring_in_ready", "ring", $isunknown(ring_in_ready), ring_cycle);
      note(9, "ring_out_valid", "ring", $isunknown(ring_out_valid), ring_cycle);
      ring_cycle = ring_cycle + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  initial begin
    int failing;
    for (int i = 0; i < CONTROLS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first[i] = -1;
    end
    core_cycle = 0;
    ring_cycle = 0;
    wait (core_checked && ring_checked);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    failing = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("XPROP %-16s %-5s samples %5d unknown %5d first %5d", names[i], domains[i], samples[i],
               unknown[i], first[i]);
      if (unknown[i] != 0 || samples[i] == 0) begin
        failing = failing + 1;
      end
    end
    $display("XPROP SUMMARY ciu_slice outputs %0d failing %0d reset_edges %0d %0d core_cycles %0d ring_cycles %0d",
             CONTROLS, failing, RESET_EDGES, RESET_EDGES, core_cycle, ring_cycle);
    $finish;
  end

endmodule
