// ===========================================================================
// ICGx1_ASAP7_75t_R.sv: clock gate model for project simulations
// ===========================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
