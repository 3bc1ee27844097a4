// ============================================================================
// ciu_invariants_tb.sv: the slice's duplicated registers under random inputs
// ============================================================================
// Two registers of the slice duplicate state for timing: u_dwrr's
// release_nonzero (release_credits != 0, held as a register) and u_cbuf's
// per-bank copies of buffer_valid. Each module asserts in every cycle after
// reset that its copy equals what it stands for. This bench drives both
// modules with random inputs, far outside the slice's protocol, so that
// every combination of credit spend and return and of beat and grant
// arrives, and ends with INVARIANTS PASS unless an assertion fails.
//
// It also drives the release queue, with its rows in a model of the stream
// table that a stand-in for the link pipeline reads and writes in every
// other cycle, under the slice's protocol: a slot is pushed only while the
// bench's copy of the grant loop's release count has an entry, and merge
// credits come back only for slots sent. The bench checks that the slots
// leave in the order they came, each once, that the top's FIFO never
// overflows, and that every way through the queue (direct push, move,
// spill, fetch, all of the table's rows held) comes up.
module ciu_invariants_tb;
  import ciu_pkg::*;

  localparam int TENANT_BITS = $clog2(TENANTS);
  localparam int STREAM_BITS = TENANT_BITS + 1;
  localparam int CYCLES      = 20000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = ~clock;

  // --------------------------------------------------------------------------
  // Grant loop
  // --------------------------------------------------------------------------
  logic [STREAMS-1:0]      stream_ready, stream_last, stream_next_known, stream_next_linked;
  logic [STREAMS-1:0][7:0] stream_head, stream_next;
  logic [STREAMS-1:0][5:0] stream_length;
  logic [STREAMS-1:0][1:0] stream_chunk;
  logic [STREAMS-1:0]      grant_stream;
  logic                    read_allowed_in, bypass_valid_in, bypass_used;
  logic [STREAMS-1:0]      bypass_line_in;
  logic                    egress_credit_return, release_credit_return;
  logic                    grant_valid, grant_stream_bit, grant_last, grant_bypass;
  logic [TENANT_BITS-1:0]  grant_tenant;
  logic [7:0]              grant_slot;
  logic [1:0]              grant_chunk;
  logic [3:0]              grant_last_bytes;
  logic                    refill_valid;
  logic [STREAM_BITS-1:0]  refill_stream;
  logic [7:0]              refill_slot;
  logic                    reg_valid, reg_write, reg_error;
  logic [12:0]             reg_address;
  logic [15:0]             reg_write_data, reg_read_data;

  ciu_dwrr u_dwrr (
    .clock                 (clock),
    .reset                 (reset),
    .stream_ready          (stream_ready),
    .stream_last           (stream_last),
    .stream_next_known     (stream_next_known),
    .stream_next_linked    (stream_next_linked),
    .stream_head           (stream_head),
    .stream_next           (stream_next),
    .stream_length         (stream_length),
    .stream_chunk          (stream_chunk),
    .grant_stream          (grant_stream),
    .read_allowed          (read_allowed_in),
    .bypass_valid          (bypass_valid_in),
    .bypass_line           (bypass_line_in),
    .bypass_used           (bypass_used),
    .egress_credit_return  (egress_credit_return),
    .release_credit_return (release_credit_return),
    .grant_valid           (grant_valid),
    .grant_tenant          (grant_tenant),
    .grant_stream_bit      (grant_stream_bit),
    .grant_slot            (grant_slot),
    .grant_chunk           (grant_chunk),
    .grant_last_bytes      (grant_last_bytes),
    .grant_last            (grant_last),
    .grant_bypass          (grant_bypass),
    .refill_valid          (refill_valid),
    .refill_stream         (refill_stream),
    .refill_slot           (refill_slot),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .reg_error             (reg_error)
  );

  // --------------------------------------------------------------------------
  // Completion buffer
  // --------------------------------------------------------------------------
  logic                   beat_valid, beat_issued, beat_arrived, beat_head_hit;
  logic [7:0]             beat_slot;
  logic [511:0]           beat_data;
  logic [STREAM_BITS-1:0] beat_head_stream;
  logic                   beat_accept, beat_drop;
  logic                   cbuf_grant_valid, cbuf_grant_bypass, cbuf_bypass_used;
  logic [7:0]             cbuf_grant_slot;
  logic [1:0]             cbuf_grant_chunk;
  logic                   read_allowed_out, bypass_valid_out;
  logic [3:0][127:0]      bank_data;
  logic [STREAMS-1:0]     bypass_line_out;
  logic [127:0]           bypass_data;

  ciu_cbuf u_cbuf (
    .clock            (clock),
    .reset            (reset),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_data        (beat_data),
    .beat_issued      (beat_issued),
    .beat_arrived     (beat_arrived),
    .beat_head_hit    (beat_head_hit),
    .beat_head_stream (beat_head_stream),
    .beat_accept      (beat_accept),
    .beat_drop        (beat_drop),
    .grant_valid      (cbuf_grant_valid),
    .grant_bypass     (cbuf_grant_bypass),
    .grant_slot       (cbuf_grant_slot),
    .grant_chunk      (cbuf_grant_chunk),
    .read_allowed     (read_allowed_out),
    .bank_data        (bank_data),
    .bypass_used      (cbuf_bypass_used),
    .bypass_valid     (bypass_valid_out),
    .bypass_line      (bypass_line_out),
    .bypass_data      (bypass_data)
  );

  // --------------------------------------------------------------------------
  // Release queue and its rows in the stream table
  // --------------------------------------------------------------------------
  localparam int ROW_BITS = $clog2(RELEASE_ROWS);

  logic                           rq_push_valid = 1'b0;
  logic [7:0]                     rq_push_slot = '0;
  logic                           rq_credit_return = 1'b0;
  logic                           rq_release_valid, rq_entry_freed;
  logic [7:0]                     rq_release_slot;
  logic                           rq_access, rq_write;
  logic [ROW_BITS-1:0]            rq_row;
  logic [8*RELEASE_ROW_SLOTS-1:0] rq_write_data;
  logic [63:0]                    table_read_data;
  logic                           other_request = 1'b0, other_write = 1'b0;
  logic [6:0]                     other_row = '0;
  logic [63:0]                    other_data = '0;
  logic                           other_access;

  ciu_release_queue u_release_queue (
    .clock               (clock),
    .reset               (reset),
    .push_valid          (rq_push_valid),
    .push_slot           (rq_push_slot),
    .merge_credit_return (rq_credit_return),
    .release_valid       (rq_release_valid),
    .release_slot        (rq_release_slot),
    .entry_freed         (rq_entry_freed),
    .table_access        (rq_access),
    .table_write         (rq_write),
    .table_row           (rq_row),
    .table_write_data    (rq_write_data),
    .table_read_data     (table_read_data[63:32])
  );

  // The link pipeline's stand-in uses the port only where the queue doesn't
  assign other_access = other_request & ~rq_access;

  fakeram7_128x64 u_stream_table (
    .clk     (clock),
    .ce_in   (rq_access | other_access),
    .we_in   (rq_access ? rq_write : other_write),
    .addr_in (rq_access ? 7'(RELEASE_ROW_BASE) + 7'(rq_row) : other_row),
    .wd_in   (rq_access ? {rq_write_data, 32'd0} : other_data),
    .rd_out  (table_read_data)
  );

  // Protocol and order model, run between edges: the outputs of the last
  // edge are read, and the inputs for the next one set
  int unsigned rq_free     = RELEASE_QUEUE;
  int unsigned rq_fifo     = 0;
  int unsigned rq_phase    = 0;
  int unsigned rq_released = 0;
  logic [7:0]  rq_expected[$];

  always @(negedge clock) begin
    if (reset) begin
      rq_push_valid    = 1'b0;
      rq_credit_return = 1'b0;
      other_request    = 1'b0;
    end else begin
      if (rq_release_valid) begin
        if (rq_expected.size() == 0) begin
          $error("ciu_invariants_tb: release queue sent slot %0d with none pushed", rq_release_slot);
        end else if (rq_release_slot != rq_expected[0]) begin
          $error("ciu_invariants_tb: release queue sent slot %0d, expected %0d", rq_release_slot,
                 rq_expected[0]);
          void'(rq_expected.pop_front());
        end else begin
          void'(rq_expected.pop_front());
        end
        rq_released++;
        rq_fifo++;
        if (rq_fifo > RELEASE_CREDITS) begin
          $error("ciu_invariants_tb: release queue overfilled the top's FIFO");
        end
      end
      if (rq_entry_freed) rq_free++;
      if ($urandom % 500 == 0) rq_phase = $urandom % 4;
      // The top's FIFO: phase 0 drains it slowly, so that the rows fill
      rq_credit_return = rq_fifo > 0 && ($urandom % 8) < 1 + 2 * rq_phase;
      if (rq_credit_return) rq_fifo--;
      rq_push_valid = rq_free > 0 && ($urandom % 4) < (rq_phase == 0 ? 3 : rq_phase);
      if (rq_push_valid) begin
        rq_push_slot = 8'($urandom);
        rq_expected.push_back(rq_push_slot);
        rq_free--;
      end
      other_request = ($urandom % 2) != 0;
      other_write   = ($urandom % 2) != 0;
      other_row     = 7'($urandom % TENANTS);
      other_data    = {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Random inputs, new after every rising edge
  // --------------------------------------------------------------------------
  function automatic logic [STREAMS-1:0] random_lines(int unsigned percent);
    logic [STREAMS-1:0] lines;
    for (int s = 0; s < STREAMS; s++) begin
      lines[s] = ($urandom % 100) < percent;
    end
    return lines;
  endfunction

  task automatic drive();
    // Credit returns come at several rates, so that the release count
    // runs empty, stays near its reset value and wraps
    int unsigned phase = ($urandom % 4);
    stream_ready          <= random_lines(phase * 10 + 5);
    stream_last           <= random_lines(50);
    stream_next_known     <= random_lines(70);
    stream_next_linked    <= random_lines(50);
    for (int s = 0; s < STREAMS; s++) begin
      stream_head[s]   <= 8'($urandom);
      stream_next[s]   <= 8'($urandom);
      stream_length[s] <= 6'($urandom);
      stream_chunk[s]  <= 2'($urandom);
    end
    read_allowed_in       <= ($urandom % 4) != 0;
    bypass_valid_in       <= ($urandom % 2) != 0;
    bypass_line_in        <= random_lines(2);
    egress_credit_return  <= ($urandom % 3) == 0;
    release_credit_return <= ($urandom % 8) < phase * 2;
    reg_valid             <= ($urandom % 16) == 0;
    reg_write             <= ($urandom % 2) != 0;
    reg_address           <= 13'($urandom % 64);
    reg_write_data        <= 16'($urandom);

    beat_valid        <= ($urandom % 3) != 0;
    beat_slot         <= 8'($urandom);
    for (int w = 0; w < 16; w++) begin
      beat_data[32*w +: 32] <= $urandom;
    end
    beat_issued       <= ($urandom % 8) != 0;
    beat_arrived      <= ($urandom % 8) == 0;
    beat_head_hit     <= ($urandom % 2) != 0;
    beat_head_stream  <= STREAM_BITS'($urandom % STREAMS);
    cbuf_grant_valid  <= ($urandom % 2) != 0;
    cbuf_grant_bypass <= ($urandom % 4) == 0;
    cbuf_grant_slot   <= 8'($urandom);
    cbuf_grant_chunk  <= 2'($urandom);
    cbuf_bypass_used  <= ($urandom % 3) == 0;
  endtask

  // --------------------------------------------------------------------------
  // Reach: each case of the release count's update, the empty and the full
  // count, and the write buffer's load, must each come up
  // --------------------------------------------------------------------------
  int unsigned reach_spend = 0, reach_return = 0, reach_both = 0;
  int unsigned reach_empty = 0, reach_wrap = 0, reach_load = 0;
  int unsigned reach_direct = 0, reach_move = 0, reach_spill = 0, reach_fetch = 0;
  int unsigned reach_rows_full = 0;

  always @(posedge clock) begin
    if (!reset) begin
      reach_spend  += (u_dwrr.release_spend & ~release_credit_return) ? 1 : 0;
      reach_return += (~u_dwrr.release_spend & release_credit_return) ? 1 : 0;
      reach_both   += (u_dwrr.release_spend & release_credit_return) ? 1 : 0;
      reach_empty  += (u_dwrr.release_credits == '0) ? 1 : 0;
      reach_wrap   += (u_dwrr.release_credits == '1) ? 1 : 0;
      reach_load   += u_cbuf.buffer_load ? 1 : 0;
      reach_direct += u_release_queue.direct ? 1 : 0;
      reach_move   += u_release_queue.move ? 1 : 0;
      reach_spill  += u_release_queue.spill ? 1 : 0;
      reach_fetch  += u_release_queue.fetch ? 1 : 0;
      reach_rows_full += (ROW_BITS + 1)'(u_release_queue.write_row - u_release_queue.read_row)
                         == (ROW_BITS + 1)'(RELEASE_ROWS) ? 1 : 0;
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    drive();
    repeat (4) @(posedge clock);
    reset <= 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      drive();
    end
    $display("reach: spend %0d, return %0d, both %0d, empty %0d, full %0d, buffer loads %0d",
             reach_spend, reach_return, reach_both, reach_empty, reach_wrap, reach_load);
    $display("reach: release queue: %0d slots sent, direct %0d, move %0d, spill %0d, fetch %0d, rows full %0d",
             rq_released, reach_direct, reach_move, reach_spill, reach_fetch, reach_rows_full);
    if (reach_spend == 0 || reach_return == 0 || reach_both == 0 || reach_empty == 0 ||
        reach_wrap == 0 || reach_load == 0 || reach_direct == 0 || reach_move == 0 ||
        reach_spill == 0 || reach_fetch == 0 || reach_rows_full == 0) begin
      $error("ciu_invariants_tb: a case of the invariants was never reached");
    end
    $display("INVARIANTS PASS: %0d cycles, seed %0d", CYCLES, seed);
    $finish;
  end
endmodule
