// ===========================================================================
// sch_credits.sv: egress credits and picks in flight per channel
// ===========================================================================

module sch_credits
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        crd_valid,
  output logic        crd_ready,
  input  logic [4:0]  crd_channel,
  input  logic [7:0]  crd_count,

  input  logic        pick_valid,
  input  logic [4:0]  pick_channel,
  input  logic        retire_valid,
  input  logic [4:0]  retire_channel,
  input  logic        retire_grant,

  output logic [31:0] credit_one,
  output logic [31:0] credit_two,
  output logic [2:0]  inflight [CHANNELS],
  output logic [2:0]  inflight_total,

  input  logic [4:0]  status_channel,
  output logic [11:0] status_credit
);

  logic [11:0] credit [CHANNELS];

  // ---------------------------------------------------------------------------
  // Credit returns, registered at the port
  // ---------------------------------------------------------------------------
  logic       returned;
  logic [4:0] return_channel;
  logic [7:0] return_count;

  assign crd_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= crd_valid && crd_ready;
    end
    return_channel <= crd_channel;
    return_count   <= crd_count;
  end

  // ---------------------------------------------------------------------------
  // Credit counters, saturating at 4095
  // ---------------------------------------------------------------------------
  logic        take;
  logic [12:0] return_sum;
  logic [11:0] return_next;
  logic [11:0] take_next;

  assign take        = retire_valid && retire_grant;
  assign return_sum  = {1'b0, credit[return_channel]} + {5'd0, return_count} -
                       ((take && retire_channel == return_channel) ? 13'd1 : 13'd0);
  assign return_next = return_sum[12] ? 12'hFFF : return_sum[11:0];
  assign take_next   = credit[retire_channel] - 12'd1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[c] <= '0;
      end else if (returned && return_channel == 5'(c)) begin
        credit[c] <= return_next;
      end else if (take && retire_channel == 5'(c)) begin
        credit[c] <= take_next;
      end
    end

    // picks in flight
    logic pick_hit;
    logic retire_hit;

    assign pick_hit   = pick_valid && (pick_channel == 5'(c));
    assign retire_hit = retire_valid && (retire_channel == 5'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[c] <= '0;
      end else if (pick_hit != retire_hit) begin
        inflight[c] <= pick_hit ? inflight[c] + 3'd1 : inflight[c] - 3'd1;
      end
    end

    // The flags leave out a pick made in the same cycle; the arbiter asks
    // for "two" from a channel it picked one cycle earlier.
    logic [3:0] inflight_next;

    assign inflight_next = {1'b0, inflight[c]} + 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_one[c] <= 1'b0;
        credit_two[c] <= 1'b0;
      end else begin
        credit_one[c] <= (credit[c][11:3] != 9'd0) || (credit[c][2:0] > inflight[c]);
        credit_two[c] <= (credit[c][11:4] != 8'd0) || (credit[c][3:0] > inflight_next);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Total picks in flight
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_total <= '0;
    end else if (pick_valid != retire_valid) begin
      inflight_total <= pick_valid ? inflight_total + 3'd1 : inflight_total - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    status_credit <= credit[status_channel];
  end

endmodule
