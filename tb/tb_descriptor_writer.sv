// ===========================================================================
// tb_descriptor_writer.sv: ring writer and enqueue notifications
// ===========================================================================

`timescale 1ns/1ps

module tb_descriptor_writer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        enq_valid,
  input  logic        enq_ready,
  output logic [47:0] enq_data,
  input  logic        gnt_valid,
  input  logic        gnt_ready,
  input  logic [95:0] gnt_data
);

  // Inputs change after the edge, clear of the design's gated clocks
  localparam realtime DRIVE_DELAY = 0.1;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  logic [63:0] ring_base;
  int          ring_log2;
  int          gap_percent;
  // length 0: random lengths, 64 to 2,048 in steps of 8, or 1 to
  // longest_of where that is set; with longest_fifth_of set, a fifth of
  // them are longest_of and the rest 1 to longest_of
  int          length_of [512];
  int          longest_of [512];
  bit          longest_fifth_of [512];
  int          backlog_of [512];
  int          kept [$];
  // descriptors per notification (0: one notification per add) and the
  // least top-up of a kept backlog
  int          notify_size_of [512];
  int          refill_step_of [512];

  // -------------------------------------------------------------------------
  // Ring state
  // -------------------------------------------------------------------------

  logic [15:0] tail [512];
  logic [15:0] granted [512];
  logic [22:0] unnotified [512];
  logic [7:0]  epoch;
  logic [47:0] pending [$];
  int          sent;
  int          errors;

  initial begin
    ring_base   = '0;
    ring_log2   = 3;
    gap_percent = 0;
    epoch       = 8'h01;
    sent        = 0;
    errors      = 0;
    kept        = {};
    pending     = {};
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      length_of[q]      = 512;
      longest_of[q]     = 0;
      longest_fifth_of[q] = 1'b0;
      backlog_of[q]     = 0;
      notify_size_of[q] = 0;
      refill_step_of[q] = 1;
      tail[q]           = '0;
      granted[q]        = '0;
      unnotified[q]     = '0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL descriptor writer at %0t: %s", $realtime, message);
    $error("descriptor writer: %s", message);
  endfunction

  function automatic int entries();
    return 1 << ring_log2;
  endfunction

  function automatic logic [63:0] slot_address(input int queue, input logic [15:0] index);
    return ring_base + 64'(queue) * 64'(entries()) * 64'd8 + 64'(int'(index) % entries()) * 64'd8;
  endfunction

  function automatic int outstanding(input int queue);
    return int'(16'(tail[queue] - granted[queue]));
  endfunction

  function automatic int room(input int queue);
    return entries() - outstanding(queue);
  endfunction

  // -------------------------------------------------------------------------
  // Descriptors
  // -------------------------------------------------------------------------

  function automatic logic [63:0] make_descriptor(input int queue, input logic [15:0] index);
    logic [15:0] length;
    logic [47:0] handle;
    if (length_of[queue] > 0) length = 16'(length_of[queue]);
    else if (longest_of[queue] > 0 && longest_fifth_of[queue] && $urandom_range(4, 0) == 0)
      length = 16'(longest_of[queue]);
    else if (longest_of[queue] > 0) length = 16'($urandom_range(longest_of[queue], 1));
    else length = 16'(8 * $urandom_range(256, 8));
    handle = {epoch, 9'(queue), index, 15'($urandom_range(32767))};
    return {handle, length};
  endfunction

  // Stores one descriptor at the tail; notify() tells the block
  function automatic void store(input int queue, input logic [63:0] word);
    if (room(queue) == 0) begin
      fail($sformatf("queue %0d ring is full", queue));
      return;
    end
    u_memory.write_word(slot_address(queue, tail[queue]), word);
    u_scoreboard.expect_descriptor(queue, tail[queue], word);
    unnotified[queue] = unnotified[queue] + 23'(word[15:0]);
    tail[queue]       = tail[queue] + 16'd1;
  endfunction

  function automatic void notify(input int queue, input int bytes = -1);
    logic [22:0] field;
    field             = bytes < 0 ? unnotified[queue] : 23'(bytes);
    unnotified[queue] = '0;
    pending.push_back({field, tail[queue], 9'(queue)});
  endfunction

  function automatic void add(input int queue, input int count);
    if (count > room(queue)) begin
      fail($sformatf("queue %0d has room for %0d, not %0d", queue, room(queue), count));
      return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      store(queue, make_descriptor(queue, tail[queue]));
      if (notify_size_of[queue] > 0 && i + 1 < count && (i + 1) % notify_size_of[queue] == 0) notify(queue);
    end
    notify(queue);
  endfunction

  // Old contents in slots that have not been notified yet.
  function automatic void add_stale(input int queue, input int count);
    logic [15:0] index;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      index = tail[queue] + 16'(i);
      u_memory.write_word(slot_address(queue, index), {8'hEE - epoch, 9'(queue), index, 15'h5A5A, 16'd64});
    end
  endfunction

  function automatic void keep_backlog(input int queue, input int backlog);
    if (backlog_of[queue] == 0) kept.push_back(queue);
    backlog_of[queue] = backlog;
  endfunction

  function automatic void stop_backlog();
    /*verilator unroll_disable*/
    foreach (kept[i]) begin
      backlog_of[kept[i]]     = 0;
      notify_size_of[kept[i]] = 0;
      refill_step_of[kept[i]] = 1;
    end
    kept = {};
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  // -------------------------------------------------------------------------
  // Grants seen and backlog kept
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && gnt_valid === 1'b1 && gnt_ready) begin
      granted[gnt_data[72:64]] = granted[gnt_data[72:64]] + 16'd1;
    end
    if (rst_n) begin
      /*verilator unroll_disable*/
      foreach (kept[i]) begin
        int missing;
        missing = backlog_of[kept[i]] - outstanding(kept[i]);
        if (missing > room(kept[i])) missing = room(kept[i]);
        missing -= missing % refill_step_of[kept[i]];
        if (missing > 0) add(kept[i], missing);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Notification port
  // -------------------------------------------------------------------------

  // The rings restart at index 0 after a core reset; the port keeps offering
  // what was queued since, so that an access meets the first cycle after release.
  always @(negedge rst_n) begin
    pending = {};
    epoch   = epoch + 8'd1;
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      tail[q]       = '0;
      granted[q]    = '0;
      unnotified[q] = '0;
    end
  end

  initial begin
    enq_valid = 1'b0;
    enq_data  = '0;
  end

  always @(posedge clk) begin
    if (enq_valid && enq_ready === 1'b1 && rst_n) begin
      void'(pending.pop_front());
      sent++;
    end
    if (enq_valid && !(enq_ready === 1'b1 && rst_n)) begin
      enq_valid <= #(DRIVE_DELAY) pending.size() != 0;
      if (pending.size() != 0) enq_data <= #(DRIVE_DELAY) pending[0];
    end else if (pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
      enq_valid <= #(DRIVE_DELAY) 1'b1;
      enq_data  <= #(DRIVE_DELAY) pending[0];
    end else begin
      enq_valid <= #(DRIVE_DELAY) 1'b0;
    end
  end

endmodule
