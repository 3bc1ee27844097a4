// ============================================================================
// icg_model.sv: behaviour of the kit's clock gate for the invariant bench
// ============================================================================
// A latch that is open while the clock is low holds the enable, and the
// gated clock is the clock ANDed with it, as the cell's Liberty function
// describes.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
