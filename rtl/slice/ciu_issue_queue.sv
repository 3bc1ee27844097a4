// ============================================================================
// ciu_issue_queue.sv: issue FIFO and link pipeline
// ============================================================================

module ciu_issue_queue
  import ciu_pkg::*;
#(
  localparam int TENANT_BITS = $clog2(TENANTS),
  localparam int STREAM_BITS = TENANT_BITS + 1,
  localparam int RELEASE_ROW_BITS = $clog2(RELEASE_ROWS)
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  // Registered issue record
  input  logic                      issue_valid,
  input  logic [7:0]                issue_slot,
  input  logic [6:0]                issue_tenant,
  input  logic                      issue_stream,
  input  logic [5:0]                issue_length,
  input  logic                      issue_slot_issued,
  output logic                      entry_write,
  output logic                      issue_credit,
  output logic                      issue_drop,

  // Link pipeline
  input  logic                      link_head_valid,
  output logic                      link_done,
  output logic [STREAM_BITS-1:0]    link_stream,
  output logic [7:0]                link_slot,
  output logic [5:0]                link_length,
  output logic [7:0]                link_tail,

  // Refill read
  input  logic                      refill_read,
  input  logic [7:0]                refill_address,
  output logic [7:0]                refill_slot,
  output logic [5:0]                refill_length,

  // Release queue rows in the stream table (u_release_queue)
  input  logic                      release_access,
  input  logic                      release_write,
  input  logic [RELEASE_ROW_BITS-1:0] release_row,
  input  logic [8*RELEASE_ROW_SLOTS-1:0] release_write_data,
  output logic [8*RELEASE_ROW_SLOTS-1:0] release_read_data
);

  localparam int DEPTH      = 8;

  // The release queue's rows lie above every tenant's row, within the table
  if (RELEASE_ROW_BASE < TENANTS || RELEASE_ROW_BASE + RELEASE_ROWS > 128) begin : g_rows_check
    $error("ciu_issue_queue: the release queue's rows do not fit the stream table");
  end

  localparam int ENTRY_BITS = 8 + TENANT_BITS + 1 + 6;

  // ==========================================================================
  // FIFO entry and drop check
  // ==========================================================================

  logic entry_drop;

  assign entry_drop = issue_valid & ((issue_tenant >= 7'(TENANTS)) | issue_slot_issued);
  assign entry_write = issue_valid & ~entry_drop;

  // ==========================================================================
  // Issue FIFO
  // ==========================================================================

  // Every record is written into the entry at the write pointer, and the
  // pointer moves only for an accepted one, which keeps the gate enable short.
  logic [3:0]                           write_pointer;
  logic [3:0]                           read_pointer;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]     entries;
  logic [ENTRY_BITS-1:0]                entry_in;
  logic [ENTRY_BITS-1:0]                head_entry;
  logic                                 fifo_empty;

  assign entry_in = {issue_slot, issue_tenant[TENANT_BITS-1:0], issue_stream, issue_length};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_value;

    ciu_clock_gate u_gate (
      .clock       (clock),
      .enable      (issue_valid & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= entry_in;
    end

    assign entries[i] = entry_value;
  end

  assign head_entry = entries[read_pointer[2:0]];
  assign fifo_empty = write_pointer == read_pointer;

  // ==========================================================================
  // Link pipeline stage L0
  // ==========================================================================

  logic [7:0]             head_slot;
  logic [TENANT_BITS-1:0] head_tenant;
  logic                   head_stream;
  logic [5:0]             head_length;
  logic                   same_tenant;
  logic                   pop;
  logic                   row_read;

  logic                   l1_valid;
  logic [TENANT_BITS-1:0] l1_tenant;
  logic                   l1_stream;
  logic                   l1_forward;
  logic [15:0]            l1_row;

  assign head_slot = head_entry[ENTRY_BITS-1 -: 8];
  assign head_tenant = head_entry[7 +: TENANT_BITS];
  assign head_stream = head_entry[6];
  assign head_length = head_entry[5:0];
  assign same_tenant = head_tenant == l1_tenant;

  // A record leaves the FIFO when L1 is free, or when L1 finishes a record of
  // the same tenant whose row is then forwarded. No record leaves in a cycle
  // that drops one at entry, so the two credit returns never coincide. A
  // cycle in which the release queue has the stream table reads no row.
  assign pop = ~fifo_empty & ~entry_drop & ((~l1_valid & ~release_access) | (link_done & same_tenant));
  assign row_read = pop & ~l1_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      issue_credit <= 1'b0;
      issue_drop <= 1'b0;
    end else begin
      if (entry_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      issue_credit <= pop | entry_drop;
      issue_drop <= entry_drop;
    end
  end

  // ==========================================================================
  // Link pipeline stage L1
  // ==========================================================================

  // Only the tail fields, the release rows' field and the link fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] stream_read_data;
  logic [31:0] link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] row_tails;
  logic [15:0] row_written;

  // The refill read has the link table's port and the release queue the
  // stream table's, so L1 waits for either.
  assign link_done = l1_valid & ~refill_read & ~release_access;

  assign row_tails = l1_forward ? l1_row : stream_read_data[15:0];
  assign link_tail = l1_stream ? row_tails[15:8] : row_tails[7:0];
  assign row_written = l1_stream ? {link_slot, row_tails[7:0]} : {row_tails[15:8], link_slot};

  always_ff @(posedge clock) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else if (pop) begin
      l1_valid <= 1'b1;
    end else if (link_done) begin
      l1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      link_slot <= head_slot;
      l1_tenant <= head_tenant;
      l1_stream <= head_stream;
      link_length <= head_length;
    end
  end

  // L1 takes its row from the stream table's read data until it finishes,
  // unless the row was forwarded. A release queue access overwrites that
  // read data, so L1 keeps the row it holds in l1_row from then on.
  always_ff @(posedge clock) begin
    if (pop) begin
      l1_forward <= l1_valid;
      l1_row <= row_written;
    end else if (release_access & l1_valid) begin
      l1_forward <= 1'b1;
      l1_row <= row_tails;
    end
  end

  assign link_stream = {l1_tenant, l1_stream};

  // ==========================================================================
  // Stream and link tables
  // ==========================================================================

  // A tenant's row holds its two tails in bits 15:0; the release queue's
  // rows (RELEASE_ROW_BASE on, above every tenant) hold its slots in bits
  // 63:32. Each write carries both fields, and only the row's own field is
  // ever read.
  ciu_sram_stream u_stream_table (
    .clock      (clock),
    .enable     (row_read | link_done | release_access),
    .write      (link_done | (release_access & release_write)),
    .address    (release_access ? 7'(RELEASE_ROW_BASE) + 7'(release_row)
                                : (link_done ? 7'(l1_tenant) : 7'(head_tenant))),
    .write_data ({release_write_data, 16'd0, row_written}),
    .read_data  (stream_read_data)
  );

  assign release_read_data = stream_read_data[63:32];

  ciu_sram_link u_link_table (
    .clock      (clock),
    .enable     (refill_read | (link_done & link_head_valid)),
    .write      (~refill_read),
    .address    (refill_read ? refill_address : link_tail),
    .write_data ({18'd0, link_length, link_slot}),
    .read_data  (link_read_data)
  );

  assign refill_slot = link_read_data[7:0];
  assign refill_length = link_read_data[13:8];

endmodule
