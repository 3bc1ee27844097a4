// ============================================================================
// ciu_egress.sv: chunk select, egress FIFO, output and release
// ============================================================================

module ciu_egress
  import ciu_pkg::*;
#(
  localparam int TENANT_BITS = $clog2(TENANTS),
  localparam int STREAM_BITS = TENANT_BITS + 1
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  // Grant register
  input  logic                      grant_valid,
  input  logic [TENANT_BITS-1:0]    grant_tenant,
  input  logic                      grant_stream_bit,
  input  logic [7:0]                grant_slot,
  input  logic [1:0]                grant_chunk,
  input  logic [3:0]                grant_last_bytes,
  input  logic                      grant_last,
  input  logic                      grant_bypass,

  // Chunk sources
  input  logic [3:0][127:0]         bank_data,
  input  logic [127:0]              bypass_data,

  // Refill request and return
  input  logic                      refill_request,
  input  logic [STREAM_BITS-1:0]    refill_request_stream,
  output logic                      refill_valid,
  output logic [STREAM_BITS-1:0]    refill_stream,

  // Credits
  output logic                      egress_credit_return,

  // Egress port
  output logic                      egress_valid,
  output logic [127:0]              egress_data,
  output logic [6:0]                egress_tenant,
  output logic                      egress_stream,
  output logic                      egress_last,
  output logic [3:0]                egress_bytes,
  input  logic                      egress_ready,

  // Release port
  output logic                      release_valid,
  output logic [7:0]                release_slot
);

  localparam int DEPTH      = 4;
  localparam int ENTRY_BITS = 128 + 7 + 1 + 1 + 4;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                   read_valid;
  logic [1:0]             read_chunk;
  logic                   read_bypass;
  logic [TENANT_BITS-1:0] read_tenant;
  logic                   read_stream;
  logic                   read_last;
  logic [3:0]             read_bytes;
  logic [127:0]           chunk_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      release_valid <= grant_valid & grant_last;
      refill_valid <= refill_request;
    end
  end

  always_ff @(posedge clock) begin
    read_chunk <= grant_chunk;
    read_bypass <= grant_bypass;
    read_tenant <= grant_tenant;
    read_stream <= grant_stream_bit;
    read_last <= grant_last;
    read_bytes <= grant_last ? grant_last_bytes : 4'hF;
    release_slot <= grant_slot;
    refill_stream <= refill_request_stream;
  end

  assign chunk_data = read_bypass ? bypass_data : bank_data[read_chunk];

  // ==========================================================================
  // Egress FIFO
  // ==========================================================================

  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0]            entry_in;
  logic                             fifo_empty;
  logic                             output_load;

  assign entry_in = {chunk_data, 7'(read_tenant), read_stream, read_last, read_bytes};
  assign fifo_empty = write_pointer == read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_value;

    ciu_clock_gate u_gate (
      .clock       (clock),
      .enable      (read_valid & (write_pointer[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= entry_in;
    end

    assign entries[i] = entry_value;
  end

  // egress_ready comes straight from the port and enables the output register
  assign output_load = ~fifo_empty & (~egress_valid | egress_ready);
  assign egress_credit_return = output_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      egress_valid <= 1'b0;
    end else begin
      if (read_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (~egress_valid | egress_ready) begin
        egress_valid <= ~fifo_empty;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clock;

  ciu_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  logic [ENTRY_BITS-1:0] output_entry;

  assign output_entry = entries[read_pointer[1:0]];

  always_ff @(posedge output_clock) begin
    {egress_data, egress_tenant} <= output_entry[ENTRY_BITS-1:6];
    egress_bytes <= output_entry[3:0];
  end

  // The one-bit flags are reset, so that they are never X at the port
  always_ff @(posedge clock) begin
    if (reset) begin
      egress_stream <= 1'b0;
      egress_last <= 1'b0;
    end else if (output_load) begin
      {egress_stream, egress_last} <= output_entry[5:4];
    end
  end

endmodule
