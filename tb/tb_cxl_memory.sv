// ===========================================================================
// tb_cxl_memory.sv: CXL.mem read model, random completion order
// ===========================================================================

`timescale 1ns/1ps

module tb_cxl_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,
  output logic [6:0]   rsp_tag
);

  // Inputs change after the edge, clear of the design's gated clocks
  localparam realtime DRIVE_DELAY = 0.1;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  real         latency_ns;
  real         jitter_ns;
  int          req_stall_percent;
  int          rsp_gap_percent;
  logic [63:0] ring_base;
  int          ring_log2;
  bit          check_address;
  int          slow_tag_from;
  real         slow_tag_ns;
  // reads leave in the order they fall due, not at random among those due
  bit          in_order;

  // In test mode the bench drives req_ready itself and no request is taken
  bit          tester_hold;
  bit          tester_ready;

  // -------------------------------------------------------------------------
  // Storage and reads in flight
  // -------------------------------------------------------------------------

  logic [63:0]  words [logic [60:0]];
  logic [511:0] line_of [128];
  logic [8:0]   queue_of_tag [128];
  realtime      due [128];
  bit           tag_busy [128];
  bit           sending;
  logic [6:0]   current_tag;
  int           beat;
  logic [31:0]  next_sequence;

  int           requests;
  int           responses;
  int           outstanding;
  int           max_outstanding;
  int           requests_of_queue [512];
  int           errors;

  // A read at or below the furthest line already read for its queue repeats a line
  bit           queue_read [512];
  logic [15:0]  furthest_index [512];
  int           repeated_reads;

  initial begin
    latency_ns        = 20.0;
    jitter_ns         = 10.0;
    req_stall_percent = 0;
    rsp_gap_percent   = 0;
    ring_base         = '0;
    ring_log2         = 3;
    check_address     = 1'b0;
    slow_tag_from     = 128;
    slow_tag_ns       = 0.0;
    in_order          = 1'b0;
    tester_hold       = 1'b0;
    tester_ready      = 1'b0;
    requests          = 0;
    responses         = 0;
    errors            = 0;
    max_outstanding   = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) requests_of_queue[q] = 0;
    clear_reads();
    clear_read_history();
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cxl memory at %0t: %s", $realtime, message);
    $error("cxl memory: %s", message);
  endfunction

  function automatic void clear_reads();
    /*verilator unroll_disable*/
    for (int t = 0; t < 128; t++) tag_busy[t] = 1'b0;
    sending       = 1'b0;
    current_tag   = '0;
    beat          = 0;
    next_sequence = '0;
    outstanding   = 0;
  endfunction

  function automatic void clear_read_history();
    /*verilator unroll_disable*/
    for (int q = 0; q < 512; q++) begin
      queue_read[q]     = 1'b0;
      furthest_index[q] = '0;
    end
    repeated_reads = 0;
  endfunction

  // -------------------------------------------------------------------------
  // Backdoor
  // -------------------------------------------------------------------------

  function automatic void write_word(input logic [63:0] address, input logic [63:0] data);
    words[address[63:3]] = data;
  endfunction

  function automatic logic [63:0] read_word(input logic [63:0] address);
    if (words.exists(address[63:3])) return words[address[63:3]];
    return {16'hBAD0, address[47:0]};
  endfunction

  function automatic logic [511:0] read_line(input logic [63:0] address);
    logic [511:0] line;
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) line[64*w +: 64] = read_word({address[63:6], 6'b0} + 64'(8 * w));
    return line;
  endfunction

  // -------------------------------------------------------------------------
  // Request intake
  // -------------------------------------------------------------------------

  // Ring indexes count modulo 2^16
  function automatic bit index_after(input logic [15:0] index, input logic [15:0] reference);
    logic [15:0] distance;
    distance = index - reference;
    return distance != 16'd0 && !distance[15];
  endfunction

  task automatic take_request();
    logic [63:0]  address;
    logic [6:0]   tag;
    logic [8:0]   queue;
    logic [15:0]  index;
    logic [31:0]  request_sequence;
    logic [63:0]  expected;
    longint       entries;

    address  = req_data[63:0];
    tag      = req_data[70:64];
    queue    = req_data[79:71];
    index    = req_data[95:80];
    request_sequence = req_data[127:96];
    entries  = 64'(1) << ring_log2;
    expected = ring_base + 64'(queue) * 64'(entries) * 64'd8 + (64'(index) % 64'(entries)) * 64'd8;

    if (address[5:0] != 6'b0) fail($sformatf("request address %h not line aligned", address));
    if (check_address && address != expected)
      fail($sformatf("request for queue %0d index %0d at %h, ring gives %h", queue, index, address, expected));
    if (index[2:0] != 3'b0) fail($sformatf("request index %0d is not the first of a line", index));
    if (request_sequence != next_sequence)
      fail($sformatf("request request_sequence %0d, expected %0d", request_sequence, next_sequence));
    if (tag_busy[tag]) fail($sformatf("tag %0d reused while its read is outstanding", tag));

    next_sequence        = next_sequence + 1;
    tag_busy[tag]        = 1'b1;
    line_of[tag]         = read_line(address);
    queue_of_tag[tag]    = queue;
    due[tag]             = $realtime + latency_ns + jitter_ns * real'($urandom_range(1000)) / 1000.0 +
                           (int'(tag) >= slow_tag_from ? slow_tag_ns : 0.0);
    requests++;
    requests_of_queue[queue]++;
    if (queue_read[queue] && !index_after(index, furthest_index[queue])) begin
      repeated_reads++;
    end else begin
      queue_read[queue]     = 1'b1;
      furthest_index[queue] = index;
    end
    outstanding++;
    if (outstanding > max_outstanding) max_outstanding = outstanding;
  endtask

  // -------------------------------------------------------------------------
  // Response pick
  // -------------------------------------------------------------------------

  // A random read among those due is sent next, so reads complete out of order.
  task automatic pick_response();
    int candidates [$];
    int oldest;
    candidates = {};
    oldest     = -1;
    /*verilator unroll_disable*/
    for (int t = 0; t < 128; t++) begin
      if (tag_busy[t] && due[t] <= $realtime) begin
        candidates.push_back(t);
        if (oldest < 0 || due[t] < due[oldest]) oldest = t;
      end
    end
    if (candidates.size() != 0) begin
      current_tag = 7'(in_order ? oldest : candidates[$urandom_range(candidates.size() - 1)]);
      sending     = 1'b1;
      beat        = 0;
    end
  endtask

  // rst_mem_n also resets the controller's read port, so every outstanding read is dropped.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_reads();
      req_ready <= #(DRIVE_DELAY) 1'b0;
      rsp_valid <= #(DRIVE_DELAY) 1'b0;
      rsp_data  <= #(DRIVE_DELAY) '0;
      rsp_tag   <= #(DRIVE_DELAY) '0;
    end else begin
      if (req_valid === 1'b1 && req_ready && !tester_hold) take_request();

      if (rsp_valid && rsp_ready === 1'b1) begin
        beat++;
        if (beat == 4) begin
          tag_busy[current_tag] = 1'b0;
          sending               = 1'b0;
          outstanding--;
          responses++;
        end
      end

      if (!sending) pick_response();

      if (sending && !(rsp_valid && rsp_ready !== 1'b1) && $urandom_range(99) < rsp_gap_percent) begin
        rsp_valid <= #(DRIVE_DELAY) 1'b0;
      end else begin
        rsp_valid <= #(DRIVE_DELAY) sending;
        rsp_tag   <= #(DRIVE_DELAY) current_tag;
        rsp_data  <= #(DRIVE_DELAY) line_of[current_tag][128*(beat % 4) +: 128];
      end

      req_ready <= #(DRIVE_DELAY) tester_hold ? tester_ready : ($urandom_range(99) >= req_stall_percent);
    end
  end

endmodule
