// ===========================================================================
// sch_queue_stage.sv: deficit round robin over the queues of a class
// ===========================================================================

module sch_queue_stage
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  cfg_queue_quantum,

  // P2 slot and words in bank order
  input  logic         p2_valid,
  input  logic         p2_pick,
  input  logic         p2_probe,
  input  logic [6:0]   p2_class,
  input  logic [1:0]   p2_probe_index,
  input  logic         p2_void,
  input  logic [63:0]  bank_word [4],
  input  logic [3:0]   p2_available,
  input  logic [7:0]   p2_lines,
  input  logic [15:0]  p2_count,
  input  logic [3:0]   p2_dropped,
  input  logic [3:0]   p2_slow,

  // P3 head-cache read
  output logic         cache_read,
  output logic [1:0]   cache_bank,
  output logic [7:0]   cache_row,

  // P3/P4 register
  output logic         p4_valid,
  output logic         p4_pick,
  output logic         p4_probe,
  output logic         p4_grant,
  output logic [6:0]   p4_class,
  output logic [1:0]   p4_index,
  output logic [15:0]  p4_grant_index,
  output logic [1:0]   p4_slot,
  output logic [15:0]  p4_tail_ahead,
  output logic [5:0]   p4_fetch_ahead,
  output logic [1:0]   p4_lines,
  output logic [3:0]   p4_count,
  output logic         p4_empty,
  output logic         p4_dropped,
  output logic         p4_slow,
  output logic         p4_alone,
  output logic [3:0]   p4_deficit_write,
  output logic signed [16:0] p4_deficit [4]
);

  // ---------------------------------------------------------------------------
  // P2: words in queue order, deficit flags
  // ---------------------------------------------------------------------------
  logic               p3_valid;
  logic               p3_pick;
  logic               p3_probe;
  logic               p3_void;
  logic [6:0]         p3_class;
  logic [1:0]         p3_probe_index;
  state_word_t        p3_word [4];
  logic signed [16:0] p3_turn [4];
  logic [3:0]         p3_positive;
  logic [3:0]         p3_positive_turn;
  logic [3:0]         p3_available;
  logic [7:0]         p3_lines;
  logic [15:0]        p3_count;
  logic [3:0]         p3_dropped;
  logic [3:0]         p3_slow;
  logic [1:0]         p3_pointer;
  logic [1:0]         pointer [CLASSES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_pick  <= 1'b0;
      p3_probe <= 1'b0;
      p3_void  <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_pick  <= p2_pick;
      p3_probe <= p2_probe;
      p3_void  <= p2_void;
    end
    p3_class       <= p2_class;
    p3_probe_index <= p2_probe_index;
    p3_available   <= p2_available;
    p3_lines       <= p2_lines;
    p3_count       <= p2_count;
    p3_dropped     <= p2_dropped;
    p3_slow        <= p2_slow;
    p3_pointer     <= pointer[p2_class];
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    state_word_t        word;
    logic [1:0]         bank;
    logic signed [17:0] turn;

    assign bank = 2'(j) + p2_class[1:0] + p2_class[3:2];
    assign word = bank_word[bank];
    assign turn = 18'(word.deficit) + 18'(signed'({1'b0, cfg_queue_quantum[16*j +: 16]}));

    always_ff @(posedge clk) begin
      p3_word[j]          <= word;
      p3_turn[j]          <= turn[16:0];
      p3_positive[j]      <= word.deficit > 17'sd0;
      p3_positive_turn[j] <= turn > 18'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // P3: pick. The current queue goes on while its deficit is positive; each
  // later queue in turn gains its quantum and is served if that makes it
  // positive.
  // ---------------------------------------------------------------------------
  logic       found;
  logic [1:0] chosen;
  logic       chosen_turn;
  logic [3:0] skipped;
  logic       alone;

  assign alone = (p3_available == 4'b0001) || (p3_available == 4'b0010) ||
                 (p3_available == 4'b0100) || (p3_available == 4'b1000);

  always_comb begin
    found       = 1'b0;
    chosen      = p3_pointer;
    chosen_turn = 1'b0;
    skipped     = '0;
    if (p3_available[p3_pointer] && p3_positive[p3_pointer]) begin
      found = 1'b1;
    end
    for (int i = 1; i <= 4; i++) begin
      logic [1:0] j;
      j = 2'(p3_pointer + 2'(i));
      if (!found && p3_available[j]) begin
        if (p3_positive_turn[j]) begin
          found       = 1'b1;
          chosen      = j;
          chosen_turn = 1'b1;
        end else begin
          skipped[j] = 1'b1;
        end
      end
    end
    // a queue alone in its class is served and its deficit cleared
    if (!found && alone) begin
      found   = 1'b1;
      skipped = '0;
      for (int j = 0; j < 4; j++) begin
        if (p3_available[j]) begin
          chosen = 2'(j);
        end
      end
    end
  end

  logic        serve;
  logic [1:0]  index;
  state_word_t word;

  assign serve = p3_valid && p3_pick && !p3_void && found;
  assign index = p3_probe ? p3_probe_index : chosen;
  assign word  = p3_word[index];

  assign cache_read = serve;
  assign cache_bank = chosen + p3_class[1:0] + p3_class[3:2] + 2'(word.grant[2]);
  assign cache_row  = {p3_class, word.grant[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_pick  <= 1'b0;
      p4_probe <= 1'b0;
      p4_grant <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_pick  <= p3_pick;
      p4_probe <= p3_probe;
      p4_grant <= serve;
    end
    p4_class <= p3_class;
    p4_index <= index;
    p4_grant_index <= word.grant;
    p4_slot  <= word.grant[1:0];
    p4_alone <= alone && !(p3_available[p3_pointer] && p3_positive[p3_pointer]) && !(|(p3_available & p3_positive_turn));
    // distances from the grant index for the refill evaluation; the fetch
    // index is never more than 63 ahead
    p4_tail_ahead  <= word.tail - word.grant;
    p4_fetch_ahead <= word.fetch[5:0] - word.grant[5:0];
    p4_lines       <= p3_lines[2*index +: 2];
    p4_count       <= p3_count[4*index +: 4];
    p4_empty       <= !p3_available[index];
    p4_dropped     <= p3_dropped[index];
    p4_slow        <= p3_slow[index];
    for (int j = 0; j < 4; j++) begin
      p4_deficit_write[j] <= p3_valid && p3_pick && !p3_void &&
                             (skipped[j] || (found && chosen == 2'(j)));
      p4_deficit[j]       <= (skipped[j] || (chosen_turn && chosen == 2'(j))) ? p3_turn[j]
                                                                              : p3_word[j].deficit;
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[k] <= '0;
      end else if (serve && (p3_class == 7'(k))) begin
        pointer[k] <= chosen;
      end
    end
  end

endmodule
