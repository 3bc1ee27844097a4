// ============================================================================
// scan_shift_tb.sv: scan shift testbench for a stitched netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PORTS  = `SCAN_PORTS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic             core_clk;
  logic             ring_clk;
  logic             scan_en;
  logic             scan_mode;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;

  logic [PORTS-1:0] stimulus [CYCLES];
  string            stimulus_file;
  string            response_file;
  int               response;

  // Functional inputs are left open and read as X, so a chain that depends
  // on one fails.
  `SCAN_DUT dut (
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------
  // Both run at the 10 ns shift period. ring_clk lags by 2 ns, so that no
  // chain relies on an edge of the other clock.
  initial begin
    core_clk = 1'b0;
    #5;
    forever begin
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      #5;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Cycle t drives its scan_in bits at 10t ns and samples scan_out at
  // 10t + 4 ns, ahead of the cycle's clock edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("ERROR: +stimulus= and +response= are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    scan_en = 1'b1;
    scan_mode = 1'b1;

    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      #4;
      $fdisplay(response, "%b", scan_out);
      #6;
    end

    $fclose(response);
    $display("shift done: %0d cycles", CYCLES);
    $finish;
  end

endmodule
