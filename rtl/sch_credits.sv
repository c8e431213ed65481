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
  input  logic        sent_valid,
  input  logic [4:0]  sent_channel,

  output logic [31:0] credit_one,
  output logic [31:0] credit_two,
  output logic [2:0]  inflight [CHANNELS],
  output logic [2:0]  inflight_total,

  input  logic [4:0]  status_channel,
  output logic [11:0] status_credit
);

  logic [CHANNELS-1:0][11:0] credit;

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

  // A grant takes its credit when it leaves the grant port, so the counter
  // saturates in port order; picks not yet sent are counted in pending.
  assign take        = sent_valid;
  assign return_sum  = {1'b0, credit[return_channel]} + {5'd0, return_count} -
                       ((take && sent_channel == return_channel) ? 13'd1 : 13'd0);
  assign return_next = return_sum[12] ? 12'hFFF : return_sum[11:0];
  assign take_next   = credit[sent_channel] - 12'd1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[c] <= '0;
      end else if (returned && return_channel == 5'(c)) begin
        credit[c] <= return_next;
      end else if (take && sent_channel == 5'(c)) begin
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

    // picks between P0 and the grant port
    logic [3:0] pending;
    logic       void_hit;
    logic       sent_hit;

    assign void_hit = retire_valid && !retire_grant && (retire_channel == 5'(c));
    assign sent_hit = sent_valid && (sent_channel == 5'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= pending + (pick_hit ? 4'd1 : 4'd0) - (void_hit ? 4'd1 : 4'd0) - (sent_hit ? 4'd1 : 4'd0);
      end
    end

    // The flags leave out a pick made in the same cycle; the arbiter asks
    // for "two" from a channel it picked one cycle earlier.
    logic [4:0] pending_next;

    assign pending_next = {1'b0, pending} + 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_one[c] <= 1'b0;
        credit_two[c] <= 1'b0;
      end else begin
        credit_one[c] <= (credit[c][11:4] != 8'd0) || (credit[c][3:0] > pending);
        credit_two[c] <= (credit[c][11:5] != 7'd0) || (credit[c][4:0] > pending_next);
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
