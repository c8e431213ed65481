// ===========================================================================
// sch_shaper.sv: channel and class token buckets, refill walk
// ===========================================================================

module sch_shaper
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] cfg_channel_rate,
  input  logic [19:0]  cfg_channel_burst,
  input  logic [19:0]  cfg_class_burst,

  input  logic [2:0]   inflight [CHANNELS],

  input  logic         debit_valid,
  input  logic [6:0]   debit_class,
  input  logic [15:0]  debit_length,

  input  logic         class_rate_req,
  input  logic         class_rate_write,
  input  logic [6:0]   class_rate_index,
  input  logic [15:0]  class_rate_wdata,
  output logic         class_rate_ack,
  output logic [15:0]  class_rate_rdata,

  output logic         init_done,
  output logic [31:0]  token_one,
  output logic [31:0]  token_two,
  output logic [127:0] class_token_ok
);

  // ---------------------------------------------------------------------------
  // Walk counter: clears the bank for 128 cycles after reset, then visits one
  // class per cycle and one channel every fourth cycle
  // ---------------------------------------------------------------------------
  logic [6:0] walk;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk     <= '0;
      clearing <= 1'b1;
    end else begin
      walk <= walk + 7'd1;
      if (walk == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign init_done = !clearing;

  // ---------------------------------------------------------------------------
  // Channel buckets
  // ---------------------------------------------------------------------------
  logic [CHANNELS-1:0][21:0] channel_balance;
  logic        [31:0] channel_unshaped;
  logic signed [21:0] channel_burst;

  // one channel is refilled every fourth cycle and one debited per grant
  logic               refill;
  logic        [4:0]  refill_channel;
  logic        [15:0] refill_rate;
  logic               debit;
  logic        [4:0]  debit_channel;
  logic signed [22:0] refill_sum;
  logic signed [21:0] refill_next;
  logic signed [21:0] debit_next;

  assign channel_burst  = 22'(signed'({1'b0, cfg_channel_burst}));
  assign refill         = !clearing && (walk[1:0] == 2'b00);
  assign refill_channel = walk[6:2];
  assign refill_rate    = cfg_channel_rate[16*refill_channel +: 16];
  assign debit_channel  = debit_class[6:2];
  assign debit          = debit_valid && !channel_unshaped[debit_channel];

  always_comb begin
    refill_sum = 23'(signed'(channel_balance[refill_channel])) + 23'(signed'({1'b0, refill_rate}));
    if (debit && debit_channel == refill_channel) begin
      refill_sum = refill_sum - 23'(signed'({1'b0, debit_length}));
    end
    refill_next = (refill_sum > 23'(channel_burst)) ? channel_burst : refill_sum[21:0];
  end

  assign debit_next = channel_balance[debit_channel] - 22'(signed'({1'b0, debit_length}));

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic signed [6:0] high_one;
    logic signed [6:0] high_two;

    assign channel_unshaped[c] = (cfg_channel_rate[16*c +: 16] == 16'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_balance[c] <= '0;
      end else if (channel_unshaped[c]) begin
        channel_balance[c] <= channel_burst;
      end else if (refill && refill_channel == 5'(c)) begin
        channel_balance[c] <= refill_next;
      end else if (debit && debit_channel == 5'(c)) begin
        channel_balance[c] <= debit_next;
      end
    end

    // Every pick in flight is counted as one maximum length
    assign high_one = 7'(signed'(channel_balance[c][21:16])) - 7'(signed'({1'b0, inflight[c]}));
    assign high_two = high_one - 7'sd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token_one[c] <= 1'b0;
        token_two[c] <= 1'b0;
      end else begin
        token_one[c] <= channel_unshaped[c] || (high_one > 7'sd0) ||
                        ((high_one == 7'sd0) && (channel_balance[c][15:0] != 16'd0));
        token_two[c] <= channel_unshaped[c] || (high_two > 7'sd0) ||
                        ((high_two == 7'sd0) && (channel_balance[c][15:0] != 16'd0));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Class-bucket bank
  // ---------------------------------------------------------------------------
  logic        bank_write;
  logic [6:0]  bank_write_row;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;
  logic [63:0] bank_read_data;

  sch_regfile_128x64 u_bucket_bank (
    .clk           (clk),
    .read_enable   (!clearing),
    .read_address  (walk),
    .read_data     (bank_read_data),
    .write_enable  (bank_write),
    .write_address (bank_write_row),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask)
  );

  // visit pipeline: read, register, update
  logic         visit_read;
  logic [6:0]   visit_read_row;
  logic         visit;
  logic [6:0]   visit_row;
  bucket_word_t visit_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_read <= 1'b0;
      visit      <= 1'b0;
    end else begin
      visit_read <= !clearing;
      visit      <= visit_read;
    end
    visit_read_row <= walk;
    visit_row      <= visit_read_row;
    visit_word     <= bank_read_data;
  end

  // ---------------------------------------------------------------------------
  // Class balances in flops
  // ---------------------------------------------------------------------------
  logic [CLASSES-1:0][17:0] class_balance;
  logic        [127:0] class_unshaped;

  logic               rate_match;
  logic               rate_update;
  logic        [15:0] visit_rate;
  logic signed [17:0] debit_balance;

  assign rate_match  = visit && class_rate_req && !class_rate_ack && (class_rate_index == visit_row);
  assign rate_update = rate_match && class_rate_write;
  assign visit_rate  = rate_update ? class_rate_wdata : visit_word.rate;

  assign debit_balance = class_balance[debit_class] - 18'(signed'({1'b0, debit_length}));

  // fold stage: the balance is read one cycle before it is rewritten, and a
  // debit of the visited class in either cycle is taken into account
  logic               fold;
  logic [6:0]         fold_row;
  logic [15:0]        fold_rate;
  logic               fold_rate_update;
  logic [20:0]        fold_tokens;
  logic signed [17:0] fold_balance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold <= 1'b0;
    end else begin
      fold <= visit;
    end
    fold_row         <= visit_row;
    fold_rate        <= visit_rate;
    fold_rate_update <= rate_update;
    fold_tokens      <= {1'b0, visit_word.bucket} + {5'd0, visit_rate};
    fold_balance     <= (debit_valid && debit_class == visit_row && !class_unshaped[visit_row])
                        ? debit_balance : class_balance[visit_row];
  end

  logic               fold_unshaped;
  logic signed [22:0] total;
  logic signed [17:0] visit_balance;
  logic        [19:0] visit_bucket;

  assign fold_unshaped = (fold_rate == 16'd0);

  always_comb begin
    total = 23'(fold_balance) + 23'(signed'({2'b00, fold_tokens}));
    if (debit_valid && (debit_class == fold_row) && !class_unshaped[fold_row]) begin
      total = total - 23'(signed'({1'b0, debit_length}));
    end
    if (total > 23'(signed'({1'b0, cfg_class_burst}))) begin
      total = 23'(signed'({1'b0, cfg_class_burst}));
    end
    // the flop balance holds up to one maximum length, the bank the rest
    if (total > 23'sd65535) begin
      visit_balance = 18'sd65535;
      visit_bucket  = 20'(total - 23'sd65535);
    end else begin
      visit_balance = total[17:0];
      visit_bucket  = '0;
    end
    if (fold_unshaped) begin
      visit_balance = '0;
      visit_bucket  = '0;
    end
  end

  for (genvar k = 0; k < CLASSES; k++) begin : g_class
    logic visit_hit;
    logic debit_hit;

    assign visit_hit = fold && (fold_row == 7'(k));
    assign debit_hit = debit_valid && (debit_class == 7'(k)) && !class_unshaped[k];

    // the readiness flag is registered with the balance it follows
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_balance[k]  <= '0;
        class_unshaped[k] <= 1'b1;
        class_token_ok[k] <= 1'b1;
      end else if (visit_hit) begin
        class_balance[k]  <= visit_balance;
        class_unshaped[k] <= fold_unshaped;
        class_token_ok[k] <= fold_unshaped || (visit_balance > 18'sd0);
      end else if (debit_hit) begin
        class_balance[k]  <= debit_balance;
        class_token_ok[k] <= debit_balance > 18'sd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes: zeros while clearing, then the visited bucket and any rate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= clearing || fold;
    end
    if (clearing) begin
      bank_write_row  <= walk;
      bank_write_data <= '0;
      bank_write_mask <= '1;
    end else begin
      bank_write_row  <= fold_row;
      bank_write_data <= {28'd0, visit_bucket, fold_rate};
      bank_write_mask <= fold_rate_update ? (MASK_BUCKET | MASK_RATE) : MASK_BUCKET;
    end
  end

  // ---------------------------------------------------------------------------
  // Rate requests
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_rate_ack <= 1'b0;
    end else begin
      class_rate_ack <= rate_match;
    end
    if (rate_match) begin
      class_rate_rdata <= visit_rate;
    end
  end

endmodule
