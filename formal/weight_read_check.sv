// ============================================================================
// weight_read_check.sv: weight read data against its read-enable mutant
// ============================================================================

module ciu_weight_read_check (
  input  logic           clock,
  input  logic           reset,

  input  logic           reg_valid,
  input  logic           reg_write,
  input  logic [12:0]    reg_address,
  input  logic [15:0]    reg_write_data,

  input  logic [95:0]    stream_ready,
  input  logic [95:0]    stream_last,
  input  logic [95:0]    stream_next_known,
  input  logic [95:0]    stream_next_linked,
  input  logic [767:0]   stream_head,
  input  logic [767:0]   stream_next,
  input  logic [575:0]   stream_length,
  input  logic [191:0]   stream_chunk,
  input  logic           read_allowed,
  input  logic           bypass_valid,
  input  logic [95:0]    bypass_line,
  input  logic           egress_credit_return,
  input  logic           release_credit_return
);

  logic [15:0] design_read_data;
  logic        design_error;
  logic [15:0] mutant_read_data;
  logic        mutant_error;

  ciu_dwrr u_design (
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
    .grant_stream          (),
    .read_allowed          (read_allowed),
    .bypass_valid          (bypass_valid),
    .bypass_line           (bypass_line),
    .bypass_used           (),
    .egress_credit_return  (egress_credit_return),
    .release_credit_return (release_credit_return),
    .grant_valid           (),
    .grant_tenant          (),
    .grant_stream_bit      (),
    .grant_slot            (),
    .grant_chunk           (),
    .grant_last_bytes      (),
    .grant_last            (),
    .grant_bypass          (),
    .refill_valid          (),
    .refill_stream         (),
    .refill_slot           (),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (design_read_data),
    .reg_error             (design_error)
  );

  // The script changes this instance's module to the mutant
  ciu_dwrr u_mutant (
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
    .grant_stream          (),
    .read_allowed          (read_allowed),
    .bypass_valid          (bypass_valid),
    .bypass_line           (bypass_line),
    .bypass_used           (),
    .egress_credit_return  (egress_credit_return),
    .release_credit_return (release_credit_return),
    .grant_valid           (),
    .grant_tenant          (),
    .grant_stream_bit      (),
    .grant_slot            (),
    .grant_chunk           (),
    .grant_last_bytes      (),
    .grant_last            (),
    .grant_bypass          (),
    .refill_valid          (),
    .refill_stream         (),
    .refill_slot           (),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (mutant_read_data),
    .reg_error             (mutant_error)
  );

  // --------------------------------------------------------------------------
  // Requests as the ring node makes them
  // --------------------------------------------------------------------------

  logic        valid_before   = 1'b0;
  logic        reset_before   = 1'b1;
  logic [12:0] address_before = '0;
  logic        write_before   = 1'b0;
  logic        capture        = 1'b0;

  always @(posedge clock) begin
    valid_before   <= reg_valid;
    reset_before   <= reset;
    address_before <= reg_address;
    write_before   <= reg_write;
    capture        <= reg_valid & ~reset;
  end

  // The ring request proof shows these for the slice's node
  always @* begin
    if (reg_valid) begin
      assume (!valid_before);
      assume (!reset_before);
      assume (reg_address == address_before);
      assume (reg_write == write_before);
    end
  end

  // --------------------------------------------------------------------------
  // Answers as the ring node takes them
  // --------------------------------------------------------------------------

  // The node loads its answer register only in the cycle after reg_valid
  always @* begin
    assert (mutant_error == design_error);
    if (capture) begin
      assert (mutant_read_data == design_read_data);
    end
  end

endmodule
