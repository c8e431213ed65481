// ===========================================================================
// tb_credit_returner.sv: egress credit returns per channel
// ===========================================================================

`timescale 1ns/1ps

module tb_credit_returner (
  input  logic       clk,
  input  logic       rst_n,
  output logic       crd_valid,
  input  logic       crd_ready,
  output logic [4:0] crd_channel,
  output logic [7:0] crd_count,
  input  logic       gnt_valid,
  input  logic       gnt_ready,
  input  logic [95:0] gnt_data
);

  // Inputs change after the edge, clear of the design's gated clocks
  localparam realtime DRIVE_DELAY = 0.1;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  // window: credits kept ahead of the grants; pace: one credit every so many
  // cycles, plus a random 0 to pace_spread_of more; pace_hold: if not 0, a
  // paced credit is left out while the channel holds this many not granted
  int  window_of [32];
  int  pace_of [32];
  int  pace_spread_of [32];
  int  pace_hold_of [32];
  int  gap_percent;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  int          offered [32];
  int          returned [32];
  int          granted [32];
  int          pace_count [32];
  int          pace_extra [32];
  logic [12:0] pending [$];
  int          errors;

  initial begin
    gap_percent = 0;
    errors      = 0;
    pending     = {};
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      window_of[c]      = 0;
      pace_of[c]        = 0;
      pace_spread_of[c] = 0;
      pace_hold_of[c]   = 0;
      pace_extra[c]     = 0;
      offered[c]        = 0;
      returned[c]       = 0;
      granted[c]        = 0;
      pace_count[c]     = 0;
    end
    crd_valid   = 1'b0;
    crd_channel = '0;
    crd_count   = '0;
  end

  function automatic void give(input int channel, input int count);
    int part;
    while (count > 0) begin
      part = count > 255 ? 255 : count;
      pending.push_back({5'(channel), 8'(part)});
      offered[channel] += part;
      count -= part;
    end
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  function automatic void stop_all();
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      window_of[c]      = 0;
      pace_of[c]        = 0;
      pace_spread_of[c] = 0;
      pace_hold_of[c]   = 0;
      pace_extra[c]     = 0;
    end
  endfunction

  always @(negedge rst_n) begin
    pending = {};
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      offered[c]    = 0;
      returned[c]   = 0;
      granted[c]    = 0;
      pace_count[c] = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Policies
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && gnt_valid === 1'b1 && gnt_ready) granted[gnt_data[72:68]]++;
    if (rst_n) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < 32; c++) begin
        if (window_of[c] > 0 && offered[c] - granted[c] < window_of[c] / 2) begin
          give(c, window_of[c] - (offered[c] - granted[c]));
        end
        if (pace_of[c] > 0) begin
          pace_count[c]++;
          if (pace_count[c] >= pace_of[c] + pace_extra[c]) begin
            pace_count[c] = 0;
            if (pace_hold_of[c] == 0 || offered[c] - granted[c] < pace_hold_of[c]) give(c, 1);
            if (pace_spread_of[c] > 0) pace_extra[c] = $urandom_range(pace_spread_of[c]);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Return port
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (crd_valid && crd_ready === 1'b1 && rst_n) begin
      returned[crd_channel] += int'(crd_count);
      void'(pending.pop_front());
    end
    if (crd_valid && !(crd_ready === 1'b1 && rst_n)) begin
      crd_valid <= #(DRIVE_DELAY) pending.size() != 0;
      if (pending.size() != 0) {crd_channel, crd_count} <= #(DRIVE_DELAY) pending[0];
    end else if (pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
      crd_valid                <= #(DRIVE_DELAY) 1'b1;
      {crd_channel, crd_count} <= #(DRIVE_DELAY) pending[0];
    end else begin
      crd_valid <= #(DRIVE_DELAY) 1'b0;
    end
  end

endmodule
