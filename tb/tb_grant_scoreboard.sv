// ===========================================================================
// tb_grant_scoreboard.sv: grant order, fields, credits and backlog
// ===========================================================================

`timescale 1ns/1ps

module tb_grant_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq_valid,
  input  logic        enq_ready,
  input  logic [47:0] enq_data,
  input  logic        gnt_valid,
  input  logic        gnt_ready,
  input  logic [95:0] gnt_data,
  input  logic        crd_valid,
  input  logic        crd_ready,
  input  logic [4:0]  crd_channel,
  input  logic [7:0]  crd_count
);

  localparam int CREDIT_MAX = 4095;

  // -------------------------------------------------------------------------
  // Expected descriptors
  // -------------------------------------------------------------------------

  logic [79:0] expected [512][$];
  logic [15:0] notified_tail [512];
  logic [15:0] granted_index [512];
  logic [6:0]  sequence_count;

  // -------------------------------------------------------------------------
  // Credits, backlog and measurements
  // -------------------------------------------------------------------------

  int           credit_held [32];
  longint       backlog [32];
  longint       grants;
  longint       grants_of_channel [32];
  longint       bytes_of_channel [32];
  longint       bytes_of_class [128];
  longint       bytes_of_queue [512];
  longint       grants_of_queue [512];
  longint       cycle;
  longint       last_grant_cycle;
  longint       last_notification_cycle;
  int           errors;
  int           resets;

  // set in test mode, where the grant port is not in use
  bit           paused;

  // grant log of watched channels and classes, for window bounds
  bit           watch_channel [32];
  bit           watch_class [128];
  longint       log_cycle [$];
  int           log_queue [$];
  int           log_length [$];

  logic         held_valid;
  logic [95:0]  held_data;

  initial begin
    errors = 0;
    resets = 0;
    cycle  = 0;
    paused = 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) watch_channel[c] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 128; k++) watch_class[k] = 1'b0;
    clear();
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL scoreboard at %0t: %s", $realtime, message);
    $error("scoreboard: %s", message);
  endfunction

  function automatic void clear();
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      expected[q]       = {};
      notified_tail[q]  = '0;
      granted_index[q]  = '0;
      bytes_of_queue[q] = 0;
      grants_of_queue[q] = 0;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      credit_held[c]       = 0;
      backlog[c]           = 0;
      grants_of_channel[c] = 0;
      bytes_of_channel[c]  = 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 128; k++) bytes_of_class[k] = 0;
    sequence_count   = '0;
    grants           = 0;
    last_grant_cycle = cycle;
    last_notification_cycle = cycle;
    held_valid       = 1'b0;
    held_data        = '0;
    log_cycle        = {};
    log_queue        = {};
    log_length       = {};
  endfunction

  function automatic void expect_descriptor(input int queue, input logic [15:0] index, input logic [63:0] word);
    expected[queue].push_back({index, word});
  endfunction

  function automatic int unsent(input int queue);
    return int'(16'(notified_tail[queue] - granted_index[queue]));
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) total += unsent(q);
    return total;
  endfunction

  function automatic int grantable_channels();
    int count;
    int unsent_of_channel;
    count = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      unsent_of_channel = 0;
      /*verilator unroll_disable*/
      for (int q = 16 * c; q < 16 * c + 16; q++) unsent_of_channel += unsent(q);
      if (credit_held[c] > 0 && unsent_of_channel > 0) count++;
    end
    return count;
  endfunction

  function automatic void report_pending();
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      if (unsent(q) != 0) begin
        $display("  queue %0d: granted to %0d, notified to %0d", q, granted_index[q], notified_tail[q]);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Checks at each edge
  // -------------------------------------------------------------------------

  // A reset empties every queue, so nothing notified before it is owed.
  always @(negedge rst_n) begin
    resets++;
    clear();
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n && !paused) begin
      check_hold();
      if (gnt_valid === 1'b1 && gnt_ready === 1'b1) check_grant();
      if (crd_valid === 1'b1 && crd_ready === 1'b1) take_credit();
      if (enq_valid === 1'b1 && enq_ready === 1'b1) take_notification();
      held_valid = gnt_valid === 1'b1 && gnt_ready !== 1'b1;
      held_data  = gnt_data;
    end
  end

  function automatic void check_hold();
    if (held_valid && gnt_valid !== 1'b1) fail("gnt_valid dropped before its transfer");
    else if (held_valid && gnt_data !== held_data)
      fail($sformatf("gnt_data changed before its transfer: %h to %h", held_data, gnt_data));
  endfunction

  function automatic void check_grant();
    logic [63:0] word;
    logic [8:0]  queue;
    logic [15:0] index;
    logic [6:0]  grant_sequence;
    logic [4:0]  channel;
    logic [79:0] front;

    word     = gnt_data[63:0];
    queue    = gnt_data[72:64];
    index    = gnt_data[88:73];
    grant_sequence = gnt_data[95:89];
    channel  = queue[8:4];

    if ($isunknown(gnt_data)) fail($sformatf("gnt_data unknown: %h", gnt_data));
    if (grant_sequence != sequence_count)
      fail($sformatf("grant grant_sequence %0d, expected %0d", grant_sequence, sequence_count));
    sequence_count = sequence_count + 7'd1;

    if (unsent(queue) == 0) begin
      fail($sformatf("queue %0d granted index %0d with nothing notified (granted to %0d, tail %0d)",
                     queue, index, granted_index[queue], notified_tail[queue]));
    end else if (expected[queue].size() == 0) begin
      fail($sformatf("queue %0d granted with no descriptor written", queue));
    end else begin
      front = expected[queue].pop_front();
      if (index != granted_index[queue] || front[79:64] != index)
        fail($sformatf("queue %0d granted index %0d, expected %0d", queue, index, granted_index[queue]));
      if (word != front[63:0])
        fail($sformatf("queue %0d index %0d granted descriptor %h, expected %h", queue, index, word, front[63:0]));
    end
    granted_index[queue] = granted_index[queue] + 16'd1;

    if (credit_held[channel] == 0) fail($sformatf("channel %0d granted without a credit", channel));
    else credit_held[channel]--;

    backlog[channel] -= longint'(word[15:0]);
    if (backlog[channel] < 0) backlog[channel] = 0;

    grants++;
    grants_of_channel[channel]++;
    bytes_of_channel[channel] += longint'(word[15:0]);
    bytes_of_class[queue[8:2]] += longint'(word[15:0]);
    bytes_of_queue[queue] += longint'(word[15:0]);
    grants_of_queue[queue]++;
    last_grant_cycle = cycle;
    if (watch_channel[channel] || watch_class[queue[8:2]]) begin
      log_cycle.push_back(cycle);
      log_queue.push_back(int'(queue));
      log_length.push_back(int'(word[15:0]));
    end
  endfunction

  function automatic void take_credit();
    credit_held[crd_channel] += int'(crd_count);
    if (credit_held[crd_channel] > CREDIT_MAX) credit_held[crd_channel] = CREDIT_MAX;
  endfunction

  function automatic void take_notification();
    logic [8:0]  queue;
    logic [15:0] tail;
    int          added;
    queue = enq_data[8:0];
    tail  = enq_data[24:9];
    added = int'(16'(tail - notified_tail[queue]));
    if (expected[queue].size() < unsent(queue) + added)
      fail($sformatf("bench notified queue %0d to %0d beyond the descriptors written", queue, tail));
    notified_tail[queue] = tail;
    last_notification_cycle = cycle;
    backlog[queue[8:4]] += longint'(enq_data[47:25]);
    if (backlog[queue[8:4]] > 64'hFFFF_FFFF) backlog[queue[8:4]] = 64'hFFFF_FFFF;
  endfunction

  // -------------------------------------------------------------------------
  // Window bounds on the grant log
  // -------------------------------------------------------------------------

  function automatic void clear_log();
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) watch_channel[c] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 128; k++) watch_class[k] = 1'b0;
    log_cycle  = {};
    log_queue  = {};
    log_length = {};
  endfunction

  // Most bytes of one channel (klass 4) or class over any window of the log,
  // with the window length in cycles counted from the first grant to the last.
  function automatic void check_windows(input int channel, input int klass, input longint rate,
                                        input longint burst, input longint max_length, input string label);
    longint total;
    longint limit;
    longint span;
    int     members [$];
    members = {};
    /*verilator unroll_disable*/
    foreach (log_queue[i]) begin
      if (log_queue[i] / 16 == channel && (klass == 4 || (log_queue[i] / 4) % 4 == klass)) members.push_back(i);
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < members.size(); a++) begin
      total = 0;
      /*verilator unroll_disable*/
      for (int b = a; b < members.size(); b++) begin
        total += log_length[members[b]];
        span   = log_cycle[members[b]] - log_cycle[members[a]] + 1;
        limit  = (rate * (span + 128)) / 128 + burst + max_length;
        if (total > limit) begin
          fail($sformatf("%s: %0d bytes in %0d cycles, bound %0d", label, total, span, limit));
          return;
        end
      end
    end
  endfunction

endmodule
