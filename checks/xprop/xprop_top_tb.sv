// ============================================================================
// xprop_top_tb.sv: four-state reset test of ciu_top
// ============================================================================

`timescale 1ps/1ps

module xprop_top_tb;

  localparam int CORE_HALF   = 588;
  localparam int RING_HALF   = 2500;
  localparam int RING_OFFSET = 1700;
  // Shortest resets that the specification allows, in edges of each clock
  localparam int CORE_RESET_EDGES = 4;
  localparam int RING_RESET_EDGES = 3;
  localparam int RUN_CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          core_clk;
  logic          ring_clk;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          cpl_valid;
  logic [23:0]   cpl_header;
  logic [511:0]  cpl_data;
  wire           cpl_ready;
  logic          iss_valid;
  logic [31:0]   iss_record;
  wire           iss_ready;
  wire  [1:0]    rel_valid;
  wire  [21:0]   rel_tag;
  wire  [7:0]    egr_valid;
  wire  [1023:0] egr_data;
  wire  [55:0]   egr_tenant;
  wire  [7:0]    egr_stream;
  wire  [7:0]    egr_last;
  wire  [31:0]   egr_bytes;
  logic [7:0]    egr_ready;
  logic          ring_in_valid;
  logic [35:0]   ring_in_data;
  wire           ring_in_ready;
  wire           ring_out_valid;
  wire  [35:0]   ring_out_data;
  logic          ring_out_ready;
  logic          scan_en;
  logic          scan_mode;
  logic [103:0]  scan_in;
  wire  [103:0]  scan_out;

  ciu_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cpl_valid      (cpl_valid),
    .cpl_header     (cpl_header),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .iss_valid      (iss_valid),
    .iss_record     (iss_record),
    .iss_ready      (iss_ready),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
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
  // Both resets are low from power-up, and each is released after exactly
  // its shortest count of rising edges of its own clock. Outputs are checked
  // from the first edge that samples the reset pin high (edge R).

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
    core_rst_n = 1'b0;
    core_checked = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    ring_checked = 1'b0;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  // No valid is raised, so every field that a valid qualifies stays X. The
  // consumers' ready inputs take random values, changed between edges.

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cpl_valid = 1'b0;
    cpl_header = 'x;
    cpl_data = 'x;
    iss_valid = 1'b0;
    iss_record = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    egr_ready = 8'($random(seed));
    ring_out_ready = 1'($random(seed));
  end

  always @(negedge core_clk) begin
    egr_ready <= 8'($random(seed));
  end

  always @(negedge ring_clk) begin
    ring_out_ready <= 1'($random(seed));
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Valid and ready outputs, every output that carries one bit per slice or
  // lane, and scan_out, which is tied in func mode. Data that a valid
  // qualifies (rel_tag, egr_data, egr_tenant, egr_bytes, ring_out_data) may
  // be X while its valid is 0. Each is sampled at every falling edge of its
  // clock.

  localparam int CONTROLS = 9;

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
      note(0, "cpl_ready", "core", $isunknown(cpl_ready), core_cycle);
      note(1, "iss_ready", "core", $isunknown(iss_ready), core_cycle);
      note(2, "rel_valid", "core", $isunknown(rel_valid), core_cycle);
      note(3, "egr_valid", "core", $isunknown(egr_valid), core_cycle);
      note(4, "egr_stream", "core", $isunknown(egr_stream), core_cycle);
      note(5, "egr_last", "core", $isunknown(egr_last), core_cycle);
      note(6, "scan_out", "core", $isunknown(scan_out), core_cycle);
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      note(7, "ring_in_ready", "ring", $isunknown(ring_in_ready), ring_cycle);
      note(8, "ring_out_valid", "ring", $isunknown(ring_out_valid), ring_cycle);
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
    $display("XPROP SUMMARY ciu_top outputs %0d failing %0d reset_edges %0d %0d core_cycles %0d ring_cycles %0d",
             CONTROLS, failing, CORE_RESET_EDGES, RING_RESET_EDGES, core_cycle, ring_cycle);
    $finish;
  end

endmodule
