// ===========================================================================
// DFFHQNx1_ASAP7_75t_R.sv: flop model for project simulations
// ===========================================================================

// The kit's primitive-based model updates QN in the active region, so RTL flops on the same edge see the
// new value. This model updates it with the flops.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
