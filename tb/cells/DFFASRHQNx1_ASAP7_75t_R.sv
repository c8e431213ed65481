// ===========================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv: set/reset flop model for project simulations
// ===========================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic powered;

  // A reset held from time zero has no edge, so a one-time event applies it
  initial begin
    powered = 1'b0;
    #0;
    powered = 1'b1;
  end

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge powered) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else if (CLK) begin
      QN <= ~D;
    end
  end

endmodule
