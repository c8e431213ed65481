// ===========================================================================
// sch_class_stage.sv: deficit round robin over the classes of a channel
// ===========================================================================

module sch_class_stage
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  cfg_class_quantum,
  input  logic [127:0] class_ready,

  // channel readiness for the arbiter
  output logic [31:0]  class_one,
  output logic [31:0]  class_two,

  // P1 slot from the arbiter or a probe
  input  logic         slot_valid,
  input  logic [4:0]   slot_channel,
  input  logic         probe_valid,
  input  logic [8:0]   probe_queue,

  // state-bank read
  output logic         read_valid,
  output logic [6:0]   read_row,

  // P1/P2 register
  output logic         p2_valid,
  output logic         p2_pick,
  output logic         p2_probe,
  output logic [6:0]   p2_class,
  output logic [1:0]   p2_probe_index,
  output logic         p2_void,
  output logic signed [16:0] p2_deficit,
  output logic         p2_alone,

  // P5 write-back
  input  logic         retire_valid,
  input  logic [6:0]   retire_class,
  input  logic         retire_grant,
  input  logic [15:0]  retire_length,
  input  logic signed [16:0] retire_deficit,
  input  logic         retire_alone
);

  logic [CLASSES-1:0][16:0] deficit;
  logic [127:0]       positive;
  logic [127:0]       positive_quantum;
  logic [127:0]       busy;
  logic [1:0]         pointer [CHANNELS];

  // ---------------------------------------------------------------------------
  // Channel readiness
  // ---------------------------------------------------------------------------
  // A class with a positive deficit is served in the current round. A new
  // round (quantum added to every ready class) starts only when no ready
  // class has a positive deficit and no class of the channel is in flight.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [3:0] ready;
    logic [3:0] serve;
    logic       round;

    assign ready = class_ready[4*c +: 4];
    assign serve = ready & ~busy[4*c +: 4] & positive[4*c +: 4];
    assign round = !(|(ready & positive[4*c +: 4])) && !(|busy[4*c +: 4]) && (|ready);

    assign class_one[c] = (|serve) || round;
    assign class_two[c] = (serve[0] & serve[1]) | (serve[0] & serve[2]) | (serve[0] & serve[3]) |
                          (serve[1] & serve[2]) | (serve[1] & serve[3]) | (serve[2] & serve[3]);
  end

  // ---------------------------------------------------------------------------
  // P1 pick
  // ---------------------------------------------------------------------------
  logic [3:0]  ready4;
  logic [3:0]  busy4;
  logic [3:0]  serve4;
  logic [3:0]  start4;
  logic        round4;
  logic        alone4;
  logic [1:0]  start_at;
  logic        found;
  logic [1:0]  chosen;
  logic        pick_ok;
  logic        probe_ok;
  logic [6:0]  probe_class;

  assign ready4   = class_ready[{slot_channel, 2'b00} +: 4];
  assign busy4    = busy[{slot_channel, 2'b00} +: 4];
  assign serve4   = ready4 & ~busy4 & positive[{slot_channel, 2'b00} +: 4];
  assign round4   = !(|(ready4 & positive[{slot_channel, 2'b00} +: 4])) && !(|busy4);
  assign start4   = ready4 & positive_quantum[{slot_channel, 2'b00} +: 4];
  assign alone4   = (ready4 == 4'b0001) || (ready4 == 4'b0010) || (ready4 == 4'b0100) || (ready4 == 4'b1000);
  assign start_at = pointer[slot_channel];

  always_comb begin
    found  = 1'b0;
    chosen = start_at;
    for (int i = 0; i < 4; i++) begin
      if (!found && (|serve4) && serve4[2'(start_at + 2'(i))]) begin
        found  = 1'b1;
        chosen = 2'(start_at + 2'(i));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (!found && !(|serve4) && round4 && start4[2'(start_at + 2'(i))]) begin
        found  = 1'b1;
        chosen = 2'(start_at + 2'(i));
      end
    end
    // A class alone in its channel is served even when its quantum does not
    // lift the deficit, and its deficit is cleared at write-back: a share
    // needs two backlogged classes, and the pick is not wasted.
    for (int i = 0; i < 4; i++) begin
      if (!found && !(|serve4) && round4 && alone4 && ready4[i]) begin
        found  = 1'b1;
        chosen = 2'(i);
      end
    end
  end

  assign probe_class = probe_queue[8:2];
  assign probe_ok    = probe_valid && !busy[probe_class];
  assign pick_ok     = slot_valid && found;
  assign read_valid  = pick_ok || probe_ok;
  assign read_row    = probe_valid ? probe_class : {slot_channel, chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_pick  <= 1'b0;
      p2_probe <= 1'b0;
      p2_void  <= 1'b0;
    end else begin
      p2_valid <= slot_valid || probe_ok;
      p2_pick  <= slot_valid;
      p2_probe <= probe_ok;
      p2_void  <= slot_valid && !found;
    end
    p2_class       <= slot_valid ? {slot_channel, chosen} : probe_class;
    p2_probe_index <= probe_queue[1:0];
  end

  // ---------------------------------------------------------------------------
  // Round start: every ready class of the channel gains its quantum
  // ---------------------------------------------------------------------------
  logic               round_start;
  logic signed [16:0] channel_deficit [4];
  logic signed [17:0] round_value [4];
  logic signed [18:0] round_next [4];

  assign round_start = slot_valid && !(|serve4) && round4;

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic signed [17:0] quantum;
    assign quantum        = 18'(signed'({1'b0, cfg_class_quantum[16*k +: 16]}));
    assign channel_deficit[k] = deficit[{slot_channel, 2'(k)}];
    assign round_value[k]     = 18'(channel_deficit[k]) + quantum;
    assign round_next[k]  = 19'(channel_deficit[k]) + 19'({quantum, 1'b0});
  end

  // The picked class's deficit travels with the slot, since nothing else
  // writes it while the class is busy.
  always_ff @(posedge clk) begin
    p2_deficit <= round_start ? round_value[chosen][16:0] : channel_deficit[chosen];
    p2_alone   <= round_start && alone4;
  end

  // ---------------------------------------------------------------------------
  // Write-back of the length granted
  // ---------------------------------------------------------------------------
  logic signed [17:0] retire_value;
  logic signed [18:0] retire_next;
  logic signed [17:0] retire_quantum;

  assign retire_quantum = 18'(signed'({1'b0, cfg_class_quantum[16*retire_class[1:0] +: 16]}));
  assign retire_value   = retire_alone ? 18'sd0 : 18'(retire_deficit) - 18'(signed'({1'b0, retire_length}));
  assign retire_next    = 19'(retire_value) + 19'(retire_quantum);

  // ---------------------------------------------------------------------------
  // Class flops
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < CLASSES; k++) begin : g_class
    logic round_hit;
    logic retire_hit;
    logic busy_set;
    logic busy_clear;

    // A class that is not ready at a round start also gains its quantum, but
    // its deficit is held to one quantum, so a class that turns ready within
    // a round (tokens back, head refilled) takes its turn in that round.
    assign round_hit  = round_start && (slot_channel == 5'(k / 4));
    assign retire_hit = retire_valid && retire_grant && (retire_class == 7'(k));
    assign busy_set   = (pick_ok && !probe_valid && ({slot_channel, chosen} == 7'(k))) ||
                        (probe_ok && (probe_class == 7'(k)));
    assign busy_clear = retire_valid && (retire_class == 7'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit[k]          <= '0;
        positive[k]         <= 1'b0;
        positive_quantum[k] <= 1'b1;
        busy[k]             <= 1'b0;
      end else begin
        if (round_hit && !ready4[k % 4] && positive[k]) begin
          deficit[k]          <= 17'(signed'({1'b0, cfg_class_quantum[16*(k % 4) +: 16]}));
          positive[k]         <= 1'b1;
          positive_quantum[k] <= 1'b1;
        end else if (round_hit) begin
          deficit[k]          <= round_value[k % 4][16:0];
          positive[k]         <= positive_quantum[k];
          positive_quantum[k] <= round_next[k % 4] > 19'sd0;
        end else if (retire_hit) begin
          deficit[k]          <= retire_value[16:0];
          positive[k]         <= retire_value > 18'sd0;
          positive_quantum[k] <= retire_next > 19'sd0;
        end
        if (busy_set) begin
          busy[k] <= 1'b1;
        end else if (busy_clear) begin
          busy[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[c] <= '0;
      end else if (pick_ok && !probe_valid && (slot_channel == 5'(c))) begin
        pointer[c] <= chosen + 2'd1;
      end
    end
  end

endmodule
