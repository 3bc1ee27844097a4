// ============================================================================
// ring_request_check.sv: slice ring node request seen by the core
// ============================================================================

module ciu_ring_request_check (
  input  logic        ring_long,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic        in_valid,
  input  logic [35:0] in_data,
  input  logic        out_ready,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // One formal step is half a core period (0.588 ns). The ring clock holds
  // each level for four or five steps, so every phase of a 4.7 to 5.9 ns
  // period is reached, the 5 ns ring period included.
  (* gclk *) logic formal_clock;

  logic       core_clock = 1'b0;
  logic       ring_clock = 1'b0;
  logic [2:0] ring_steps = 3'd0;

  always @(posedge formal_clock) begin
    core_clock <= ~core_clock;
    if (ring_steps == 3'd4 || (ring_steps == 3'd3 && !ring_long)) begin
      ring_clock <= ~ring_clock;
      ring_steps <= 3'd0;
    end else begin
      ring_steps <= ring_steps + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic        in_ready;
  logic        out_valid;
  logic [35:0] out_data;
  logic        reg_valid;
  logic        reg_write;
  logic [12:0] reg_address;
  logic [15:0] reg_write_data;

  ciu_ring_node u_node (
    .ring_clock     (ring_clock),
    .ring_reset     (ring_reset),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // --------------------------------------------------------------------------
  // Request as sampled at core edges
  // --------------------------------------------------------------------------

  // Each register holds what the edge before it sampled: valid_sampled is
  // reg_valid over the core cycle that ended at the last edge, and the
  // _last and _before pairs are the request fields at that edge and the one
  // before it.
  logic        valid_sampled  = 1'b0;
  logic        valid_before   = 1'b0;
  logic        reset_before   = 1'b0;
  logic [12:0] address_last   = '0;
  logic [12:0] address_before = '0;
  logic        write_last     = 1'b0;
  logic        write_before   = 1'b0;
  logic        started        = 1'b0;
  logic        reset_last     = 1'b0;

  always @(posedge core_clock) begin
    valid_sampled  <= reg_valid;
    valid_before   <= valid_sampled;
    reset_last     <= core_reset;
    reset_before   <= reset_last;
    address_last   <= reg_address;
    address_before <= address_last;
    write_last     <= reg_write;
    write_before   <= write_last;
    started        <= 1'b1;
  end

  // A core cycle with reg_valid follows a cycle without it and out of reset,
  // and the address and write bit are the same at both of its edges
  always @* begin
    if (started && valid_sampled) begin
      assert (!valid_before);
      assert (!reset_before);
      assert (address_last == address_before);
      assert (write_last == write_before);
    end
  end

endmodule
