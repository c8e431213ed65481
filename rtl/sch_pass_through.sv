// ===========================================================================
// sch_pass_through.sv: two-stage west-to-east bus
// ===========================================================================

module sch_pass_through #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pt_in,
  output logic [WIDTH-1:0] pt_out
);

  logic [WIDTH-1:0] stage_west;
  logic [WIDTH-1:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= pt_in;
    stage_east <= stage_west;
  end

  assign pt_out = stage_east;

endmodule
