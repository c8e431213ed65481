// ===========================================================================
// sch_channel_arbiter.sv: 32-way round-robin channel pick
// ===========================================================================

module sch_channel_arbiter
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [31:0] credit_one,
  input  logic [31:0] credit_two,
  input  logic [31:0] token_one,
  input  logic [31:0] token_two,
  input  logic [31:0] class_one,
  input  logic [31:0] class_two,

  output logic        pick_valid,
  output logic [4:0]  pick_channel,

  // P0/P1 register
  output logic        slot_valid,
  output logic [4:0]  slot_channel
);

  logic [31:0] picked_last;
  logic [31:0] eligible;
  logic [4:0]  pointer;
  logic [31:0] upper;
  logic [31:0] upper_eligible;
  logic [4:0]  first_upper;
  logic [4:0]  first_any;

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------
  always_comb begin
    picked_last = '0;
    picked_last[slot_channel] = slot_valid;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_eligible
    assign eligible[c] = enable &&
                         (picked_last[c] ? (credit_two[c] && token_two[c] && class_two[c])
                                         : (credit_one[c] && token_one[c] && class_one[c]));
  end

  // ---------------------------------------------------------------------------
  // Round robin from the channel after the last one picked
  // ---------------------------------------------------------------------------
  assign upper          = ~((32'd2 << pointer) - 32'd1);
  assign upper_eligible = eligible & upper;

  always_comb begin
    first_upper = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (upper_eligible[c]) begin
        first_upper = 5'(c);
      end
    end
    first_any = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        first_any = 5'(c);
      end
    end
  end

  assign pick_valid   = |eligible;
  assign pick_channel = (|upper_eligible) ? first_upper : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer    <= 5'd31;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= pick_valid;
      if (pick_valid) begin
        pointer <= pick_channel;
      end
    end
    slot_channel <= pick_channel;
  end

endmodule
