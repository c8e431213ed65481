// ===========================================================================
// sch_pkg.sv: scheduler cluster sizes and word layouts
// ===========================================================================

package sch_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int CHANNELS     = 32;
  localparam int CLASSES      = 128;
  localparam int QUEUES       = 512;
  localparam int ROW_BUFFERS  = 16;
  localparam int ISSUE_DEPTH  = 4;
  localparam int GRANT_DEPTH  = 8;
  localparam int WRITE_DEPTH  = 2;

  // Notifications for a bank whose write queue is full wait in these slots,
  // which the four banks share. The round robin over them needs a power of two.
  localparam int WAIT_SLOTS   = 4;

  // A line is read while its first index lies less than this far ahead of
  // the grant index after the pick: line k+2 goes out at the third pick of
  // line k. A queue marked slow reads line k+2 at the seventh pick of line
  // k, and so does one whose class is also marked slower. Reading line k+2
  // at the first pick made rows wait about 130 ns for their head-cache rows
  // at 28 M/s a queue, which overflowed the row buffers. A slower reach of
  // 6, line k+1 at the third pick of line k, came too late for a queue of a
  // class picked in bursts at its channel's pace of 14 to 20 M/s, or one
  // lent the mark by a queue of its class granted rarely, and the queue ran
  // dry at the end of each such line.
  localparam int FETCH_AHEAD        = 14;
  localparam int FETCH_AHEAD_SLOW   = 10;
  localparam int FETCH_AHEAD_SLOWER = 10;

  // A queue is marked slow when the first row of one of its lines has
  // waited this many ticks of 64 cycles for its head-cache row, and its
  // class slower when the first row of a line read at the slow reach does
  // so. That wait is what the line would have to spare if read four picks
  // later. With reads of 422 ns, queues below about 13.5 M/s are marked slow
  // and below about 7.5 M/s slower. Rows of a queue served at its fair share
  // seldom wait over 100 cycles, and must not mark it.
  localparam int SLOW_AGE = 4;

  // Mean row-buffer use over 64 cycles that cuts the reach of every queue
  // or gives it back, and the least reach
  localparam int BUFFERS_HIGH      = 7;
  localparam int BUFFERS_LOW       = 5;
  localparam int FETCH_AHEAD_LEAST = 4;

  // Rows that wait this many ticks of 64 cycles in a row buffer are given up
  // while at most one buffer is free. Rows of queues whose class has no
  // tokens can wait thousands of cycles. At 15 ticks they kept every buffer
  // full, and a restarted queue lost each line it read for over 4,096 cycles.
  localparam int BUFFER_AGE_LIMIT = 8;

  // A row whose queue has been granted while it waited, the last time within
  // this many ticks of 64 cycles, is served at its pace, and neither rule
  // gives it up. A contender of a credit-paced channel beside busy channels lost
  // its rows to both rules while its channel waited for its next credit, and
  // ran dry while still backlogged. A queue granted less often has at least
  // five descriptors cached for 4 ticks each when its waiting row is given
  // up, more than the read again takes.
  localparam int SERVED_TICKS = 4;

  // ---------------------------------------------------------------------------
  // Queue-state word (one per queue, 64 bits)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic signed [16:0] deficit;
    logic        [14:0] fetch;
    logic        [15:0] grant;
    logic        [15:0] tail;
  } state_word_t;

  localparam logic [63:0] MASK_TAIL    = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] MASK_GRANT   = 64'h0000_0000_FFFF_0000;
  localparam logic [63:0] MASK_FETCH   = 64'h0000_7FFF_0000_0000;
  localparam logic [63:0] MASK_DEFICIT = 64'hFFFF_8000_0000_0000;

  // ---------------------------------------------------------------------------
  // Class-bucket word (one per class, 64 bits)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [27:0] reserved;
    logic [19:0] bucket;
    logic [15:0] rate;
  } bucket_word_t;

  localparam logic [63:0] MASK_RATE    = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] MASK_BUCKET  = 64'h0000_000F_FFFF_0000;

  // ---------------------------------------------------------------------------
  // Refill request from an evaluation to the tracker
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]  queue;
    logic [12:0] line;
    logic [2:0]  first;
    logic [3:0]  last;
    logic [1:0]  reach;
    logic        has_older;
  } issue_t;

  // Reach a line was read at, kept with its tracker entry
  localparam logic [1:0] REACH_FULL    = 2'd0;
  localparam logic [1:0] REACH_SLOW    = 2'd1;
  localparam logic [1:0] REACH_SLOWER  = 2'd2;
  localparam logic [1:0] REACH_RESTART = 2'd3;

  // Bank of queue j of class (channel, class)
  function automatic logic [1:0] state_bank(input logic [8:0] queue);
    state_bank = queue[1:0] + queue[3:2] + queue[5:4];
  endfunction

endpackage
