// ============================================================================
// ciu_cbuf.sv: completion buffer banks, write buffer and bypass
// ============================================================================

module ciu_cbuf
  import ciu_pkg::*;
#(
  localparam int TENANT_BITS = $clog2(TENANTS),
  localparam int STREAM_BITS = TENANT_BITS + 1
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  // Registered beat
  input  logic                      beat_valid,
  input  logic [7:0]                beat_slot,
  input  logic [511:0]              beat_data,
  input  logic                      beat_issued,
  input  logic                      beat_arrived,
  input  logic                      beat_head_hit,
  input  logic [STREAM_BITS-1:0]    beat_head_stream,
  output logic                      beat_accept,
  output logic                      beat_drop,

  // Bank read from the grant register
  input  logic                      grant_valid,
  input  logic                      grant_bypass,
  input  logic [7:0]                grant_slot,
  input  logic [1:0]                grant_chunk,
  output logic                      read_allowed,
  output logic [3:0][127:0]         bank_data,

  // Bypass
  input  logic                      bypass_used,
  output logic                      bypass_valid,
  output logic [STREAMS-1:0]        bypass_line,
  output logic [127:0]              bypass_data
);

  // ==========================================================================
  // Drop check
  // ==========================================================================

  assign beat_accept = beat_valid & beat_issued & ~beat_arrived;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_drop <= 1'b0;
    end else begin
      beat_drop <= beat_valid & ~beat_accept;
    end
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic         read_bank;
  logic         buffer_valid;
  logic         buffer_load;
  logic         buffer_clock;
  logic [7:0]   buffer_slot;
  logic [511:0] buffer_data;

  // The grant loop never issues a bank read in a cycle in which the buffer
  // is full, so a read and a buffer write never meet.
  assign read_bank = grant_valid & ~grant_bypass;
  assign buffer_load = beat_accept & (buffer_valid | read_bank);

  // Any beat, dropped or not, counts here, which keeps this term off the
  // slot-flag lookup.
  assign read_allowed = ~(beat_valid & (read_bank | buffer_valid));

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
    end
  end

  ciu_clock_gate u_buffer_gate (
    .clock       (clock),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_slot <= beat_slot;
    buffer_data <= beat_data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Each bank takes its write slot and data through a copy of buffer_valid
  // of its own, loaded like buffer_valid and kept apart in synthesis, so
  // that one select drives one bank's 128 data bits and slot, not all four
  // banks'. Sign-off of run S25 after its ECO read -44.6 ps at SS from the
  // one buffer_valid register through its select tree to bank 2's data.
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

  for (genvar k = 0; k < 4; k++) begin : g_bank
    (* keep *) logic buffer_valid_copy;
    logic            bank_write;
    logic [7:0]      write_slot;
    logic [127:0]    write_data;

    always_ff @(posedge clock) begin
      if (reset) begin
        buffer_valid_copy <= 1'b0;
      end else begin
        buffer_valid_copy <= buffer_load;
      end
    end

    // The copy must equal buffer_valid; the bench runs this check in every
    // cycle after reset.
    always_ff @(posedge clock) begin
      if (checks_on && !reset) begin
        assert (buffer_valid_copy == buffer_valid)
          else $error("ciu_cbuf: a bank's copy of buffer_valid differs from buffer_valid");
      end
    end

    assign bank_write = buffer_valid_copy | (beat_accept & ~read_bank);
    assign write_slot = buffer_valid_copy ? buffer_slot : beat_slot;
    assign write_data = buffer_valid_copy ? buffer_data[128*k +: 128] : beat_data[128*k +: 128];

    ciu_sram_cbuf u_bank (
      .clock      (clock),
      .enable     (bank_write | (read_bank & (grant_chunk == 2'(k)))),
      .write      (bank_write),
      .address    (read_bank ? grant_slot : write_slot),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );
  end

  // ==========================================================================
  // Bypass register
  // ==========================================================================

  // A capture is made only into a free register, and not while the grant
  // register holds a bypass grant whose data the read stage still needs.
  logic bypass_capture;
  logic bypass_load;
  logic bypass_clock;

  assign bypass_capture = beat_accept & beat_head_hit & ~bypass_valid & ~(grant_valid & grant_bypass);

  always_ff @(posedge clock) begin
    if (reset) begin
      bypass_valid <= 1'b0;
    end else if (bypass_capture) begin
      bypass_valid <= 1'b1;
    end else if (bypass_used) begin
      bypass_valid <= 1'b0;
    end
  end

  // The data register loads every accepted beat while it is free, so its
  // clock gate waits for no head compare. Only bypass_valid marks the data
  // as a capture.
  assign bypass_load = beat_accept & ~bypass_valid & ~(grant_valid & grant_bypass);

  ciu_clock_gate u_bypass_gate (
    .clock       (clock),
    .enable      (bypass_load),
    .test_enable (scan_en),
    .gated_clock (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= beat_data[127:0];
  end

  // The captured stream, as one line per stream, loads with the data on the
  // ungated clock, so that the grant loop takes it without a decoder and
  // without the gated branch's later clock. Sign-off of run S25 (routed,
  // before any ECO) read -97.6 ps at SS from the encoded stream register,
  // on the gated clock, through its decode and the tenant search.
  always_ff @(posedge clock) begin
    if (bypass_load) begin
      for (int s = 0; s < STREAMS; s++) begin
        bypass_line[s] <= beat_head_stream == STREAM_BITS'(s);
      end
    end
  end

endmodule
