// ============================================================================
// ciu_dwrr.sv: deficit round-robin grant loop and weights
// ============================================================================

module ciu_dwrr
  import ciu_pkg::*;
#(
  localparam int TENANT_BITS = $clog2(TENANTS),
  localparam int STREAM_BITS = TENANT_BITS + 1,
  localparam int LEVELS      = $clog2(TENANTS),
  localparam int RELEASE_BITS = $clog2(RELEASE_QUEUE + 1)
) (
  input  logic                      clock,
  input  logic                      reset,

  // Stream state
  input  logic [STREAMS-1:0]        stream_ready,
  input  logic [STREAMS-1:0]        stream_last,
  input  logic [STREAMS-1:0]        stream_next_known,
  input  logic [STREAMS-1:0]        stream_next_linked,
  input  logic [STREAMS-1:0][7:0]   stream_head,
  input  logic [STREAMS-1:0][7:0]   stream_next,
  input  logic [STREAMS-1:0][5:0]   stream_length,
  input  logic [STREAMS-1:0][1:0]   stream_chunk,
  output logic [STREAMS-1:0]        grant_stream,

  // Shared resources
  input  logic                      read_allowed,
  input  logic                      bypass_valid,
  input  logic [STREAMS-1:0]        bypass_line,
  output logic                      bypass_used,
  input  logic                      egress_credit_return,
  input  logic                      release_credit_return,

  // Grant register
  output logic                      grant_valid,
  output logic [TENANT_BITS-1:0]    grant_tenant,
  output logic                      grant_stream_bit,
  output logic [7:0]                grant_slot,
  output logic [1:0]                grant_chunk,
  output logic [3:0]                grant_last_bytes,
  output logic                      grant_last,
  output logic                      grant_bypass,

  // Refill request
  output logic                      refill_valid,
  output logic [STREAM_BITS-1:0]    refill_stream,
  output logic [7:0]                refill_slot,

  // Register access
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [12:0]               reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               reg_read_data,
  output logic                      reg_error
);

  localparam int FIELD_BITS = 25;
  localparam logic [12:0] ID_ADDRESS = 13'h080;

  // ==========================================================================
  // Per-tenant state
  // ==========================================================================

  logic [TENANTS-1:0][6:0]       deficit_less_one;
  logic [TENANTS-1:0][5:0]       weight;
  logic [TENANTS-1:0]            turn;
  logic [TENANT_BITS-1:0]        pointer;
  logic [2:0]                    egress_credits;
  logic [RELEASE_BITS-1:0]       release_credits;

  // ==========================================================================
  // Stream eligibility
  // ==========================================================================

  logic                          egress_ok;
  logic                          release_ok;
  logic [STREAMS-1:0]            bypass_here;
  logic [STREAMS-1:0]            stream_eligible;

  // release_nonzero is a register that equals (release_credits != 0) in
  // every cycle (see the credit counters below), so that the grant loop
  // starts from one flop rather than from the counter's compare. Sign-off
  // of run S25 after its ECO read -53.5 ps at SS from u_dwrr.release_credits
  // through that compare and the tenant search to grant_last_bytes (148 of
  // its 206 failing endpoints).
  logic release_nonzero;

  assign egress_ok = egress_credits != 3'd0;
  // A returning release credit can be spent in the cycle it arrives
  assign release_ok = release_nonzero | release_credit_return;

  // The bypass entry always belongs to a head at chunk 0, so only its
  // stream is compared; the buffer holds it decoded, one line per stream.

  // Each stream falls in one class by the shared terms that it needs: none,
  // a bank read, a release credit, or both.
  logic [STREAMS-1:0] class_free;
  logic [STREAMS-1:0] class_read;
  logic [STREAMS-1:0] class_release;
  logic [STREAMS-1:0] class_both;
  logic               read_release_ok;

  assign read_release_ok = read_allowed & release_ok;

  for (genvar s = 0; s < STREAMS; s++) begin : g_eligible
    assign bypass_here[s] = bypass_valid & bypass_line[s];
    assign class_free[s] = stream_ready[s] & bypass_here[s] & ~stream_last[s];
    assign class_read[s] = stream_ready[s] & ~bypass_here[s] & ~stream_last[s];
    assign class_release[s] = stream_ready[s] & bypass_here[s] & stream_last[s] & stream_next_known[s];
    assign class_both[s] = stream_ready[s] & ~bypass_here[s] & stream_last[s] & stream_next_known[s];
    assign stream_eligible[s] = class_free[s]
                              | (read_allowed & class_read[s])
                              | (release_ok & class_release[s])
                              | (read_release_ok & class_both[s]);
  end

  // ==========================================================================
  // Tenant eligibility
  // ==========================================================================

  logic [TENANTS-1:0]            tenant_base;
  logic [TENANTS-1:0]            tenant_pick;
  logic [TENANTS-1:0]            tenant_credit;
  logic [TENANTS-1:0]            tenant_funded;
  logic [TENANTS-1:0]            tenant_second;
  logic                          any_base;
  logic                          any_deficit;

  // The shared terms enter once per tenant, after the classes of its two
  // streams are merged, to keep their fanout and depth small.
  for (genvar t = 0; t < TENANTS; t++) begin : g_tenant
    assign tenant_base[t] = (class_free[2*t] | class_free[2*t+1])
                          | (read_allowed & (class_read[2*t] | class_read[2*t+1]))
                          | (release_ok & (class_release[2*t] | class_release[2*t+1]))
                          | (read_release_ok & (class_both[2*t] | class_both[2*t+1]));
    assign tenant_credit[t] = ~deficit_less_one[t][6];
    assign tenant_second[t] = stream_eligible[2*t+1] & (~stream_eligible[2*t] | turn[t]);
  end

  // The egress credit enters after the search, not ahead of it: with no
  // credit the search's result is dropped, so no grant is made and no state
  // changes, as if no tenant were eligible. Ahead of the search the credit
  // term reached all 48 tenants through a buffer chain across the slice, on
  // the path that set the slice's worst setup slack at sign-off (run S24,
  // u_dwrr.egress_credits to refill_request_slot). The granted fields are
  // still selected without the credit: every register that takes them is
  // read only under grant_valid or refill_valid, which carry it.
  logic any_eligible;

  assign tenant_funded = tenant_base & tenant_credit;
  assign any_eligible = |tenant_base;
  assign any_base = egress_ok & any_eligible;
  assign any_deficit = |tenant_funded;

  // ==========================================================================
  // Rotating priority
  // ==========================================================================

  // Four find-first searches run in parallel, with and without deficit left,
  // each above the last granted tenant and over all tenants. The deficit test
  // only picks a result, which keeps its 64-input OR off the search path.
  localparam int SEARCHES = 4;

  logic [TENANTS-1:0]                          above_pointer;
  logic [SEARCHES-1:0][TENANTS-1:0]            request;
  logic [SEARCHES-1:0][LEVELS:0][TENANTS-1:0]  prefix;
  logic [SEARCHES-1:0][TENANTS-1:0]            first;
  logic [TENANTS-1:0]                          grant_tenant_onehot;

  // Mask of tenants above the pointer, from the pointer's upper and lower
  // bits decoded separately
  localparam int LOW_BITS    = 3;
  localparam int UPPER_LINES = (TENANTS + 7) / 8;

  logic [UPPER_LINES-1:0] upper_above;
  logic [UPPER_LINES-1:0] upper_equal;
  logic [7:0]             lower_above;

  assign upper_above[0] = 1'b0;
  assign lower_above[0] = 1'b0;

  for (genvar i = 0; i < UPPER_LINES; i++) begin : g_upper
    assign upper_equal[i] = (TENANT_BITS-LOW_BITS)'(i) == pointer[TENANT_BITS-1:LOW_BITS];
  end

  for (genvar i = 1; i < UPPER_LINES; i++) begin : g_upper_above
    assign upper_above[i] = (TENANT_BITS-LOW_BITS)'(i) > pointer[TENANT_BITS-1:LOW_BITS];
  end

  for (genvar i = 1; i < 8; i++) begin : g_lower
    assign lower_above[i] = LOW_BITS'(i) > pointer[LOW_BITS-1:0];
  end

  for (genvar t = 0; t < TENANTS; t++) begin : g_mask
    assign above_pointer[t] = upper_above[t/8] | (upper_equal[t/8] & lower_above[t%8]);
  end

  assign request[0] = tenant_funded & above_pointer;
  assign request[1] = tenant_funded;
  assign request[2] = tenant_base & above_pointer;
  assign request[3] = tenant_base;

  for (genvar n = 0; n < SEARCHES; n++) begin : g_search
    assign prefix[n][0] = request[n];

    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      for (genvar t = 0; t < TENANTS; t++) begin : g_bit
        if (((t >> k) & 1) == 1) begin : g_merge
          assign prefix[n][k+1][t] = prefix[n][k][t] | prefix[n][k][((t >> k) << k) - 1];
        end else begin : g_pass
          assign prefix[n][k+1][t] = prefix[n][k][t];
        end
      end
    end

    assign first[n][0] = request[n][0];

    for (genvar t = 1; t < TENANTS; t++) begin : g_first
      assign first[n][t] = request[n][t] & ~prefix[n][LEVELS][t-1];
    end
  end

  logic               found_funded_high;
  logic               found_base_high;
  logic [TENANTS-1:0] funded_pick;
  logic [TENANTS-1:0] base_pick;

  assign found_funded_high = prefix[0][LEVELS][TENANTS-1];
  assign found_base_high = prefix[2][LEVELS][TENANTS-1];
  assign funded_pick = found_funded_high ? first[0] : first[1];
  assign base_pick = found_base_high ? first[2] : first[3];
  assign tenant_pick = any_deficit ? funded_pick : base_pick;
  assign grant_tenant_onehot = tenant_pick & {TENANTS{egress_ok}};

  // pick_stream selects the granted fields; grant_stream, which changes the
  // streams' state, carries the credit.
  logic [STREAMS-1:0] pick_stream;

  for (genvar t = 0; t < TENANTS; t++) begin : g_grant
    assign pick_stream[2*t] = tenant_pick[t] & ~tenant_second[t];
    assign pick_stream[2*t+1] = tenant_pick[t] & tenant_second[t];
    assign grant_stream[2*t] = pick_stream[2*t] & egress_ok;
    assign grant_stream[2*t+1] = pick_stream[2*t+1] & egress_ok;
  end

  // ==========================================================================
  // Granted stream fields
  // ==========================================================================

  // The granted stream's fields are taken by an AND-OR over the one-hot
  // grant, written as one reduction per bit so that it maps to a tree.
  logic [FIELD_BITS-1:0][STREAMS-1:0] field_masked;
  logic [TENANT_BITS-1:0][TENANTS-1:0] tenant_masked;
  logic [TENANTS-1:0]                  second_granted;
  logic [FIELD_BITS-1:0]               selected;
  logic [TENANT_BITS-1:0]              selected_tenant;
  logic                                selected_stream;
  logic [7:0]                          selected_head;
  logic [7:0]                          selected_next;
  logic [3:0]                          selected_bytes;
  logic [1:0]                          selected_chunk;
  logic                                selected_last;
  logic                                selected_linked;
  logic                                selected_bypass;

  for (genvar s = 0; s < STREAMS; s++) begin : g_field
    logic [FIELD_BITS-1:0] field;

    assign field = {stream_head[s], stream_next[s], stream_length[s][3:0], stream_chunk[s],
                    stream_last[s], stream_next_linked[s], bypass_here[s]};

    for (genvar b = 0; b < FIELD_BITS; b++) begin : g_bit
      assign field_masked[b][s] = field[b] & pick_stream[s];
    end
  end

  for (genvar b = 0; b < FIELD_BITS; b++) begin : g_selected
    assign selected[b] = |field_masked[b];
  end

  for (genvar t = 0; t < TENANTS; t++) begin : g_encode
    assign second_granted[t] = pick_stream[2*t+1];

    for (genvar b = 0; b < TENANT_BITS; b++) begin : g_bit
      assign tenant_masked[b][t] = ((t >> b) & 1) == 1 ? tenant_pick[t] : 1'b0;
    end
  end

  for (genvar b = 0; b < TENANT_BITS; b++) begin : g_tenant_bit
    assign selected_tenant[b] = |tenant_masked[b];
  end

  assign selected_stream = |second_granted;

  assign selected_head = selected[24:17];
  assign selected_next = selected[16:9];
  assign selected_bytes = selected[8:5];
  assign selected_chunk = selected[4:3];
  assign selected_last = selected[2];
  assign selected_linked = selected[1];
  assign selected_bypass = selected[0];

  assign bypass_used = any_base & selected_bypass;

  // ==========================================================================
  // Grant and refill registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      grant_valid <= any_base;
      refill_valid <= any_base & selected_last & selected_linked;
    end
  end

  always_ff @(posedge clock) begin
    grant_tenant <= selected_tenant;
    grant_stream_bit <= selected_stream;
    grant_slot <= selected_head;
    grant_chunk <= selected_chunk;
    grant_last_bytes <= selected_bytes;
    grant_last <= selected_last;
    grant_bypass <= selected_bypass;
    refill_stream <= {selected_tenant, selected_stream};
    refill_slot <= selected_next;
  end

  // ==========================================================================
  // Deficits, stream turns and pointer
  // ==========================================================================

  // Deficits are held as deficit minus one (-1 to 63): the sign bit marks an
  // empty deficit and a reload needs no adder. Deficits reload only in a
  // cycle that grants, never in an idle or blocked one.
  logic reload;

  assign reload = any_base & ~any_deficit;

  for (genvar t = 0; t < TENANTS; t++) begin : g_deficit
    logic [6:0] deficit_base;
    logic [6:0] deficit_less;

    assign deficit_base = reload ? {1'b0, weight[t]} : deficit_less_one[t];
    assign deficit_less = deficit_base - 7'd1;

    always_ff @(posedge clock) begin
      if (reset) begin
        deficit_less_one[t] <= 7'h7F;
        turn[t] <= 1'b0;
      end else begin
        deficit_less_one[t] <= grant_tenant_onehot[t] ? deficit_less : deficit_base;
        if (grant_tenant_onehot[t]) begin
          turn[t] <= ~turn[t];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= TENANT_BITS'(TENANTS - 1);
    end else if (any_base) begin
      pointer <= selected_tenant;
    end
  end

  // ==========================================================================
  // Egress and release credits
  // ==========================================================================

  // The next count is the count less one spent credit plus one returned;
  // whether it is zero is decided from the present count, ahead of the late
  // spend term, which then only selects one of the three compares.
  logic release_spend;

  assign release_spend = any_base & selected_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      egress_credits <= 3'd4;
      release_credits <= RELEASE_BITS'(RELEASE_QUEUE);
      release_nonzero <= RELEASE_QUEUE != 0;
    end else begin
      egress_credits <= egress_credits - {2'd0, any_base} + {2'd0, egress_credit_return};
      release_credits <= release_credits - RELEASE_BITS'(release_spend)
                                         + RELEASE_BITS'(release_credit_return);
      case ({release_spend, release_credit_return})
        2'b10:   release_nonzero <= release_credits != RELEASE_BITS'(1);
        2'b01:   release_nonzero <= release_credits != '1;
        default: release_nonzero <= release_credits != '0;
      endcase
    end
  end

  // The register must equal the compare that it replaces; the bench runs
  // this check in every cycle after reset.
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

  always_ff @(posedge clock) begin
    if (checks_on && !reset) begin
      assert (release_nonzero == (release_credits != '0))
        else $error("ciu_dwrr: release_nonzero differs from release_credits != 0");
    end
  end

  // ==========================================================================
  // Weight registers
  // ==========================================================================

  logic                   address_is_weight;
  logic                   address_is_id;
  logic [5:0]             weight_read;
  logic [UPPER_LINES-1:0] address_upper;
  logic [7:0]             address_lower;
  logic [TENANTS-1:0]     address_line;

  assign address_is_weight = reg_address < 13'(TENANTS);
  assign address_is_id = reg_address == ID_ADDRESS;

  // Address decode, upper and lower bits separately
  for (genvar i = 0; i < UPPER_LINES; i++) begin : g_address_upper
    assign address_upper[i] = address_is_weight & (reg_address[TENANT_BITS-1:LOW_BITS] == (TENANT_BITS-LOW_BITS)'(i));
  end

  for (genvar i = 0; i < 8; i++) begin : g_address_lower
    assign address_lower[i] = reg_address[LOW_BITS-1:0] == LOW_BITS'(i);
  end

  for (genvar t = 0; t < TENANTS; t++) begin : g_weight
    assign address_line[t] = address_upper[t/8] & address_lower[t%8];

    always_ff @(posedge clock) begin
      if (reset) begin
        weight[t] <= WEIGHT_RESET;
      end else if (reg_valid & reg_write & address_line[t]) begin
        weight[t] <= reg_write_data[5:0];
      end
    end
  end

  // Read select: by the lower bits within each group of eight, then by group
  logic [5:0][UPPER_LINES-1:0] group_read;

  for (genvar g = 0; g < UPPER_LINES; g++) begin : g_group
    for (genvar b = 0; b < 6; b++) begin : g_bit
      logic [7:0] group_masked;

      for (genvar i = 0; i < 8; i++) begin : g_member
        if (8*g + i < TENANTS) begin : g_used
          assign group_masked[i] = weight[8*g+i][b] & address_lower[i];
        end else begin : g_unused
          assign group_masked[i] = 1'b0;
        end
      end

      assign group_read[b][g] = |group_masked;
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_weight_bit
    assign weight_read[b] = |(group_read[b] & address_upper);
  end

  // Read data and error are loaded on the synchronized request (reg_valid),
  // while the ring node holds the request's address and data, and sampled by
  // the ring node in the cycle after it. Loading only then keeps the ring
  // clock's fields out of these registers in every other cycle.
  always_ff @(posedge clock) begin
    if (reg_valid) begin
      if (address_is_id) begin
        reg_read_data <= {8'd0, 8'(TENANTS)};
      end else begin
        reg_read_data <= {10'd0, weight_read};
      end
      reg_error <= ~(address_is_weight | (address_is_id & ~reg_write));
    end
  end

endmodule
