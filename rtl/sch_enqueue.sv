// ===========================================================================
// sch_enqueue.sv: notifications, channel backlog and per-queue flags
// ===========================================================================

module sch_enqueue
  import sch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // notifications
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [47:0]  enq_data,

  // tail write into the state banks
  output logic         tail_valid,
  output logic [1:0]   tail_bank,
  output logic [8:0]   tail_queue,
  output logic [15:0]  tail_value,
  input  logic [3:0]   tail_room,

  // grant at P5
  input  logic         grant_valid,
  input  logic [8:0]   grant_queue,

  // grant leaving the grant port
  input  logic         sent_valid,
  input  logic [4:0]   sent_channel,
  input  logic [15:0]  sent_length,

  // head-cache row written
  input  logic         install_valid,
  input  logic [8:0]   install_queue,
  input  logic [2:0]   install_count,

  // refill evaluation committed at P5
  input  logic         commit_valid,
  input  logic [8:0]   commit_queue,
  input  logic [1:0]   commit_lines,
  input  logic         commit_pending,
  input  logic         commit_restart,

  // tracker entry freed, line dropped
  input  logic         free_valid,
  input  logic [8:0]   free_queue,
  input  logic         drop_valid,
  input  logic [8:0]   drop_queue,
  input  logic         slow_valid,
  input  logic [8:0]   slow_queue,
  input  logic         slow_again,
  input  logic         tight_valid,

  // flag reads
  input  logic [8:0]   check_queue,
  output logic [3:0]   check_count,
  input  logic [6:0]   evaluate_class,
  output logic [7:0]   evaluate_lines,
  output logic [15:0]  evaluate_count,
  output logic [3:0]   evaluate_dropped,
  output logic [3:0]   evaluate_slow,
  output logic         evaluate_slower,
  output logic         commit_older,
  output logic [511:0] available,
  output logic [511:0] dropped,
  output logic [511:0] probe_wanted,

  // status
  input  logic [4:0]   status_channel,
  output logic [31:0]  status_backlog
);

  // ---------------------------------------------------------------------------
  // Notification register and wait slots
  // ---------------------------------------------------------------------------
  // A notification whose bank has no room moves from the register into a wait
  // slot, so the register can take notifications for the other banks. A slot
  // holds one queue at most: a newer tail for that queue replaces its value,
  // so tails of one queue reach the bank in order.
  logic        held;
  logic [47:0] held_data;
  logic [8:0]  held_queue;
  logic [1:0]  held_bank;
  logic        held_direct;
  logic        held_moves;
  logic        accept;

  logic        wait_valid [WAIT_SLOTS];
  logic [8:0]  wait_queue [WAIT_SLOTS];
  logic [15:0] wait_tail  [WAIT_SLOTS];
  logic [1:0]  wait_bank  [WAIT_SLOTS];
  logic [WAIT_SLOTS-1:0] wait_ready;
  logic [WAIT_SLOTS-1:0] wait_match;
  logic [WAIT_SLOTS-1:0] wait_free;
  logic [WAIT_SLOTS-1:0] wait_pick;
  logic [WAIT_SLOTS-1:0] wait_load;
  logic [$clog2(WAIT_SLOTS)-1:0] wait_pointer;
  logic [$clog2(WAIT_SLOTS)-1:0] pick_index;
  logic        wait_push;

  assign held_queue = held_data[8:0];
  assign held_bank  = state_bank(held_queue);

  for (genvar s = 0; s < WAIT_SLOTS; s++) begin : g_wait_flags
    assign wait_ready[s] = wait_valid[s] && tail_room[wait_bank[s]];
    assign wait_match[s] = wait_valid[s] && (wait_queue[s] == held_queue);
    assign wait_free[s]  = !wait_valid[s];
  end

  // round robin from the slot after the last one pushed
  always_comb begin
    logic [$clog2(WAIT_SLOTS)-1:0] slot;
    wait_pick  = '0;
    pick_index = '0;
    for (int i = WAIT_SLOTS - 1; i >= 0; i--) begin
      slot = wait_pointer + ($clog2(WAIT_SLOTS))'(i);
      if (wait_ready[slot]) begin
        wait_pick  = '0;
        pick_index = slot;
        wait_pick[slot] = 1'b1;
      end
    end
  end

  assign wait_push = |wait_ready;

  // Waiting tails go first. The register writes its bank only when no slot
  // holds its queue.
  assign held_direct = held && !wait_push && !(|wait_match) && tail_room[held_bank];
  assign held_moves  = held && !held_direct && ((|wait_match) || (|wait_free) || wait_push);

  // slot for the register: its queue's slot, else a free one, else the one pushed now
  always_comb begin
    wait_load = '0;
    if (held_moves) begin
      if (|wait_match) begin
        wait_load = wait_match;
      end else if (|wait_free) begin
        wait_load = wait_free & ~(wait_free - 1'b1);
      end else begin
        wait_load = wait_pick;
      end
    end
  end

  assign enq_ready = init_done && (!held || tail_room[held_bank] || (|wait_match) || (|wait_free) || wait_push);
  assign accept    = enq_valid && enq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (held_direct || held_moves) begin
      held <= 1'b0;
    end
    if (accept) begin
      held_data <= enq_data;
    end
  end

  for (genvar s = 0; s < WAIT_SLOTS; s++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_valid[s] <= 1'b0;
      end else if (wait_load[s]) begin
        wait_valid[s] <= 1'b1;
      end else if (wait_pick[s]) begin
        wait_valid[s] <= 1'b0;
      end
      if (wait_load[s]) begin
        wait_queue[s] <= held_queue;
        wait_tail[s]  <= held_data[24:9];
        wait_bank[s]  <= held_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_pointer <= '0;
    end else if (wait_push) begin
      wait_pointer <= pick_index + 1'b1;
    end
  end

  assign tail_valid = wait_push || held_direct;
  assign tail_bank  = wait_push ? wait_bank[pick_index] : held_bank;
  assign tail_queue = wait_push ? wait_queue[pick_index] : held_queue;
  assign tail_value = wait_push ? wait_tail[pick_index] : held_data[24:9];

  // ---------------------------------------------------------------------------
  // Channel backlog, saturating both ways
  // ---------------------------------------------------------------------------
  // The bytes of a notification are added in the cycle after it is taken,
  // from the notification register.
  logic [CHANNELS-1:0][31:0] backlog;
  logic        added;
  logic [4:0]  add_channel;
  logic [4:0]  take_channel;
  logic [33:0] add_sum;
  logic [33:0] take_sum;
  logic [31:0] add_next;
  logic [31:0] take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added <= 1'b0;
    end else begin
      added <= accept;
    end
  end

  // Grants are taken off as they leave the grant port, so the counter
  // saturates in port order.
  assign add_channel  = held_data[8:4];
  assign take_channel = sent_channel;
  assign add_sum  = {2'b00, backlog[add_channel]} + {11'd0, held_data[47:25]} -
                    ((sent_valid && take_channel == add_channel) ? {18'd0, sent_length} : 34'd0);
  assign take_sum = {2'b00, backlog[take_channel]} - {18'd0, sent_length};
  assign add_next  = add_sum[33] ? 32'd0 : (add_sum[32] ? '1 : add_sum[31:0]);
  assign take_next = take_sum[33] ? 32'd0 : take_sum[31:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_backlog
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        backlog[c] <= '0;
      end else if (added && add_channel == 5'(c)) begin
        backlog[c] <= add_next;
      end else if (sent_valid && take_channel == 5'(c)) begin
        backlog[c] <= take_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    status_backlog <= backlog[status_channel];
  end

  // ---------------------------------------------------------------------------
  // Per-queue flags
  // ---------------------------------------------------------------------------
  // count      descriptors in the head cache from the grant index on
  // lines      tracked line reads (0 to 2)
  // pending    descriptors may lie beyond the fetch index
  // dropped    a line was dropped: read nothing until the queue restarts
  // slow       rows wait for the head cache: read line k+2 later
  // slower     (per class) rows of slow queues still wait: read one line ahead
  // keep_full  (per class) a row came too late for the slow reach: no slow mark
  // keep_slow  (per class) a row came too late for the slower reach: no slower
  logic [QUEUES-1:0][3:0] count;
  logic [QUEUES-1:0][1:0] lines;
  logic [511:0] pending;
  logic [511:0] slow;
  logic [CLASSES-1:0] slower;
  logic [CLASSES-1:0] keep_full;
  logic [CLASSES-1:0] keep_slow;
  logic [6:0]   grant_class;
  logic         slow_now;
  logic         slower_now;
  logic         starved;
  logic         starved_slow;
  logic         starved_slower;
  logic         step_slow;
  logic         step_slower;
  logic [8:0]   step_queue;

  logic        push;
  logic [3:0]  grant_count;
  logic [3:0]  install_next;
  logic [1:0]  commit_next;
  logic [1:0]  free_next;

  assign push = tail_valid;

  assign grant_count  = count[grant_queue] - 4'd1 +
                        ((install_valid && install_queue == grant_queue) ? {1'b0, install_count} : 4'd0);
  assign install_next = count[install_queue] + {1'b0, install_count};
  assign commit_next  = lines[commit_queue] + commit_lines -
                        ((free_valid && free_queue == commit_queue) ? 2'd1 : 2'd0);
  assign free_next    = lines[free_queue] - 2'd1;

  // the last cached descriptor goes while a line is still on its way
  assign starved = (grant_count == 4'd0) && (lines[grant_queue] != 2'd0);

  // reach of the granted queue
  assign grant_class    = grant_queue[8:2];
  assign slow_now       = slow[grant_queue];
  assign slower_now     = slower[grant_class];
  assign starved_slow   = starved && slow_now && !slower_now;
  assign starved_slower = starved && slow_now && slower_now;

  // the step back is registered before it fans out to the flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_slow   <= 1'b0;
      step_slower <= 1'b0;
    end else begin
      step_slow   <= grant_valid && starved_slow;
      step_slower <= grant_valid && starved_slower;
    end
    step_queue <= grant_queue;
  end

  // A queue that starves steps back one reach: its class from slower, or
  // the queue from slow. A row that came too late for the next shorter
  // reach holds its class at its reach until a queue of the class restarts.
  // Holding the class after a starve as well cost test=in_flight, whose
  // queues starve at the start of their turns while the reach is cut.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic class_step;
    logic class_check;
    logic class_restart;

    assign class_step    = step_queue[8:2] == 7'(c);
    assign class_check   = slow_queue[8:2] == 7'(c);
    assign class_restart = commit_valid && commit_restart && (commit_queue[8:2] == 7'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slower[c] <= 1'b0;
      end else if ((tight_valid && class_check) || (step_slower && class_step)) begin
        slower[c] <= 1'b0;
      end else if (slow_valid && slow_again && class_check && !keep_slow[c]) begin
        slower[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep_full[c] <= 1'b0;
        keep_slow[c] <= 1'b0;
      end else begin
        if (tight_valid && !slow_again && class_check) begin
          keep_full[c] <= 1'b1;
        end else if (class_restart) begin
          keep_full[c] <= 1'b0;
        end
        if (tight_valid && slow_again && class_check) begin
          keep_slow[c] <= 1'b1;
        end else if (class_restart) begin
          keep_slow[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic grant_hit;
    logic install_hit;
    logic commit_hit;
    logic free_hit;
    logic push_hit;
    logic drop_hit;
    logic slow_hit;

    assign grant_hit   = grant_valid && (grant_queue == 9'(q));
    assign install_hit = install_valid && (install_queue == 9'(q));
    assign commit_hit  = commit_valid && (commit_queue == 9'(q));
    assign free_hit    = free_valid && (free_queue == 9'(q));
    assign push_hit    = push && (tail_queue == 9'(q));
    assign drop_hit    = drop_valid && (drop_queue == 9'(q));
    assign slow_hit    = slow_valid && (slow_queue == 9'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slow[q] <= 1'b0;
      end else if ((tight_valid && !slow_again && slow_queue[8:2] == 7'(q / 4)) ||
                   (step_slow && step_queue == 9'(q))) begin
        slow[q] <= 1'b0;
      end else if (slow_hit && !keep_full[q / 4]) begin
        slow[q] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[q]     <= '0;
        available[q] <= 1'b0;
      end else if (grant_hit) begin
        count[q]     <= grant_count;
        available[q] <= grant_count != 4'd0;
      end else if (install_hit) begin
        count[q]     <= install_next;
        available[q] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lines[q] <= '0;
      end else if (commit_hit) begin
        lines[q] <= commit_next;
      end else if (free_hit) begin
        lines[q] <= free_next;
      end
    end

    // a notification or a drop wins over the evaluation that clears
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
      end else if (push_hit || drop_hit) begin
        pending[q] <= 1'b1;
      end else if (commit_hit) begin
        // an evaluation that read the flags before a drop keeps it pending
        pending[q] <= commit_pending || (dropped[q] && !commit_restart);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropped[q] <= 1'b0;
      end else if (drop_hit) begin
        dropped[q] <= 1'b1;
      end else if (commit_hit && commit_restart) begin
        dropped[q] <= 1'b0;
      end
    end

    assign probe_wanted[q] = pending[q] && !available[q] && (lines[q] == 2'd0);
  end

  assign check_count      = count[check_queue];
  // flags of the four queues of the class read at P2
  for (genvar j = 0; j < 4; j++) begin : g_evaluate
    assign evaluate_lines[2*j +: 2] = lines[{evaluate_class, 2'(j)}];
    assign evaluate_count[4*j +: 4] = count[{evaluate_class, 2'(j)}];
  end

  assign evaluate_dropped = dropped[4*evaluate_class +: 4];
  assign evaluate_slow    = slow[4*evaluate_class +: 4];
  assign evaluate_slower  = slower[evaluate_class];

  // a line committed now has an older one if the queue still tracks one
  assign commit_older = (lines[commit_queue] != 2'd0) &&
                        !((lines[commit_queue] == 2'd1) && free_valid && (free_queue == commit_queue));

endmodule
