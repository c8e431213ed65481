// ===========================================================================
// sch_queue_state.sv: four queue-state banks with write queues
// ===========================================================================

module sch_queue_state
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        init_done,

  // P1 read, P2 words in bank order
  input  logic        read_valid,
  input  logic [6:0]  read_row,
  output logic [63:0] read_word [4],

  // P5 writes, one per bank
  input  logic [3:0]  update_valid,
  input  logic [6:0]  update_row,
  input  logic [63:0] update_data [4],
  input  logic [63:0] update_mask [4],

  // tail writes from the notification register, only to a bank with room
  input  logic        tail_valid,
  input  logic [1:0]  tail_bank,
  input  logic [6:0]  tail_row,
  input  logic [15:0] tail_value,
  output logic [3:0]  tail_room
);

  // ---------------------------------------------------------------------------
  // Clear walk after reset
  // ---------------------------------------------------------------------------
  logic [6:0] clear_row;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clearing  <= 1'b1;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign init_done = !clearing;

  // ---------------------------------------------------------------------------
  // Read row held for forwarding at P2
  // ---------------------------------------------------------------------------
  logic [6:0] forward_row;

  always_ff @(posedge clk) begin
    forward_row <= read_row;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [3:0] room;

  assign tail_room = room;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // tail write queue, oldest first
    logic        entry_valid [WRITE_DEPTH];
    logic [6:0]  entry_row   [WRITE_DEPTH];
    logic [15:0] entry_tail  [WRITE_DEPTH];
    logic        last_valid;
    logic [6:0]  last_row;
    logic [15:0] last_tail;

    logic        pop;
    logic        push;
    logic        bank_write;
    logic [6:0]  bank_write_row;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;
    logic [63:0] bank_read_data;

    assign push = tail_valid && (tail_bank == 2'(b));
    assign pop  = !clearing && !update_valid[b] && entry_valid[0];

    // Room comes from flops only, so the notification register can choose a
    // bank early in the cycle.
    assign room[b] = !entry_valid[WRITE_DEPTH-1];

    // queue update: shift on pop, then coalesce or append the push
    always_ff @(posedge clk) begin
      logic        next_valid [WRITE_DEPTH];
      logic [6:0]  next_row   [WRITE_DEPTH];
      logic [15:0] next_tail  [WRITE_DEPTH];
      logic        placed;

      for (int e = 0; e < WRITE_DEPTH; e++) begin
        if (pop) begin
          next_valid[e] = (e < WRITE_DEPTH - 1) ? entry_valid[e+1] : 1'b0;
          next_row[e]   = (e < WRITE_DEPTH - 1) ? entry_row[e+1]   : entry_row[e];
          next_tail[e]  = (e < WRITE_DEPTH - 1) ? entry_tail[e+1]  : entry_tail[e];
        end else begin
          next_valid[e] = entry_valid[e];
          next_row[e]   = entry_row[e];
          next_tail[e]  = entry_tail[e];
        end
      end
      // the head entry may be written this cycle, so it takes no coalescing
      placed = 1'b0;
      for (int e = WRITE_DEPTH - 1; e >= 0; e--) begin
        if (push && !placed && next_valid[e] && (next_row[e] == tail_row) && (pop || e > 0)) begin
          next_tail[e] = tail_value;
          placed       = 1'b1;
        end
      end
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        if (push && !placed && !next_valid[e]) begin
          next_valid[e] = 1'b1;
          next_row[e]   = tail_row;
          next_tail[e]  = tail_value;
          placed        = 1'b1;
        end
      end
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        entry_valid[e] <= rst_n && next_valid[e];
        entry_row[e]   <= next_row[e];
        entry_tail[e]  <= next_tail[e];
      end
    end

    always_ff @(posedge clk) begin
      last_valid <= rst_n && pop;
      last_row   <= entry_row[0];
      last_tail  <= entry_tail[0];
    end

    // write port: clear walk, then P5, then the queue
    always_comb begin
      bank_write      = clearing || update_valid[b] || pop;
      bank_write_row  = clearing ? clear_row : (update_valid[b] ? update_row : entry_row[0]);
      bank_write_data = clearing ? 64'd0 : (update_valid[b] ? update_data[b] : {48'd0, entry_tail[0]});
      bank_write_mask = clearing ? '1 : (update_valid[b] ? update_mask[b] : MASK_TAIL);
    end

    sch_regfile_128x64 u_state_bank (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_row),
      .read_data     (bank_read_data),
      .write_enable  (bank_write),
      .write_address (bank_write_row),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask)
    );

    // forward tails not yet in the bank, and the one written with the read
    always_comb begin
      read_word[b] = bank_read_data;
      if (last_valid && (last_row == forward_row)) begin
        read_word[b][15:0] = last_tail;
      end
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        if (entry_valid[e] && (entry_row[e] == forward_row)) begin
          read_word[b][15:0] = entry_tail[e];
        end
      end
    end
  end

endmodule
