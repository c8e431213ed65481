// ===========================================================================
// sch_fetch.sv: descriptor fetch, tracker, row buffers and installs
// ===========================================================================

module sch_fetch
  import sch_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_done,

  input  logic [63:6]   cfg_ring_base,
  input  logic [3:0]    cfg_ring_log2,

  // probe slot request
  input  logic [511:0]  probe_wanted,
  output logic          probe_valid,
  output logic [8:0]    probe_queue,
  input  logic          probe_take,

  // P4 evaluation
  input  logic          p4_valid,
  input  logic          p4_grant,
  input  logic          p4_probe,
  input  logic [8:0]    p4_queue,
  input  logic [15:0]   p4_grant_index,
  input  logic [15:0]   p4_tail_ahead,
  input  logic [5:0]    p4_fetch_ahead,
  input  logic [1:0]    p4_lines,
  input  logic [3:0]    p4_count,
  input  logic          p4_empty,
  input  logic          p4_dropped,
  input  logic          p4_slow,
  input  logic          p4_slower,
  input  logic          commit_older,

  // P5 commit
  output logic          commit_valid,
  output logic [8:0]    commit_queue,
  output logic [1:0]    commit_lines,
  output logic          commit_pending,
  output logic          commit_restart,
  output logic [14:0]   commit_fetch,

  // flag updates and reads
  input  logic [511:0]  dropped,
  output logic [8:0]    check_queue,
  input  logic [3:0]    check_count,
  output logic          install_valid,
  output logic [8:0]    install_queue,
  output logic [2:0]    install_count,
  output logic          free_valid,
  output logic [8:0]    free_queue,
  output logic          drop_valid,
  output logic [8:0]    drop_queue,
  output logic          slow_valid,
  output logic [8:0]    slow_queue,
  output logic          slow_again,
  output logic          tight_valid,

  // channels without credit or channel tokens for one pick
  input  logic [31:0]   channel_stall,

  // head-cache row write
  output logic          write_valid,
  output logic [1:0]    write_bank,
  output logic [7:0]    write_row,
  output logic [255:0]  write_data,
  input  logic          write_done,

  // line reads
  output logic          fetch_req_valid,
  input  logic          fetch_req_ready,
  output logic [89:0]   fetch_req_data,
  input  logic          fetch_rsp_valid,
  output logic          fetch_rsp_ready,
  input  logic [134:0]  fetch_rsp_data,
  input  logic          mem_link_up
);

  localparam int TW = $clog2(TRACKER_ENTRIES);
  localparam int BW = $clog2(ROW_BUFFERS);

  // ===========================================================================
  // Probe selection: one group of 16 queues per cycle
  // ===========================================================================
  logic [4:0]  probe_group;
  logic [15:0] probe_candidates;
  logic [3:0]  probe_first;
  logic [2:0]  probe_wait;

  assign probe_candidates = probe_wanted[16*probe_group +: 16];

  always_comb begin
    probe_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (probe_candidates[i]) begin
        probe_first = 4'(i);
      end
    end
  end

  // A probe is followed by a pause so that the same queue is not probed
  // again before its own probe has committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_group <= '0;
      probe_wait  <= '0;
    end else begin
      if (probe_take) begin
        probe_valid <= 1'b0;
        probe_wait  <= 3'd6;
      end else if (!probe_valid && probe_wait != 3'd0) begin
        probe_wait <= probe_wait - 3'd1;
      end else if (!probe_valid && init_done && (|probe_candidates)) begin
        probe_valid <= 1'b1;
        probe_queue <= {probe_group, probe_first};
      end
      if (!probe_valid) begin
        probe_group <= probe_group + 5'd1;
      end
    end
  end

  // ===========================================================================
  // P4 evaluation, on distances from the grant index
  // ===========================================================================
  logic               idle;
  logic               resume;
  logic               restart;
  logic               active;
  logic [5:0]         start;
  logic [2:0]         first_one;
  logic signed [7:0]  line_one;
  logic signed [7:0]  line_two;
  logic signed [7:0]  reach;
  logic signed [7:0]  reach_full;
  logic signed [7:0]  reach_slow;
  logic signed [7:0]  reach_slower;
  logic [15:0]        ahead_one;
  logic [15:0]        ahead_two;
  logic               full_one;
  logic               full_two;
  logic               near_one;
  logic               near_two;
  logic [3:0]         last_one;
  logic [3:0]         last_two;
  logic               issue_one;
  logic               issue_two;
  logic [2:0]         issue_room;
  logic [15:0]        fetch_ahead_next;
  logic [15:0]        line_index;
  logic [1:0]         line_reach;

  logic        issue_pop;
  logic [2:0]  issue_stored;
  logic [1:0]  pending_push;

  logic                       release_entry;
  logic [$clog2(TRACKER_ENTRIES)-1:0] release_id;
  logic [8:0]                 release_queue;

  // A queue with a dropped line restarts once it tracks no line: at a probe
  // if it is idle, from its grant index, or at a grant that leaves it at most
  // four cached descriptors, from the first slot after them. A backlogged
  // queue whose line was given up thus reads the line again while it still
  // grants what it holds, instead of running dry until it is idle, and the
  // rows read again can be written as they arrive.
  assign idle      = (p4_lines == 2'd0) && p4_empty;
  assign resume    = p4_valid && p4_grant && p4_dropped && (p4_lines == 2'd0) && (p4_count <= 4'd5);
  assign restart   = (p4_valid && p4_probe && idle) || resume;
  assign active    = (p4_valid && p4_grant && !p4_dropped) || restart;
  assign start     = p4_probe ? 6'd0 : (p4_dropped ? 6'(p4_count) : p4_fetch_ahead);
  assign first_one = p4_grant_index[2:0] + start[2:0];
  assign reach     = !p4_slow ? reach_full : (p4_slower ? reach_slower : reach_slow);

  // line starts less the grant index after this pick
  assign line_one = 8'(start) - 8'(first_one) - (p4_grant ? 8'sd1 : 8'sd0);
  assign line_two = line_one + 8'sd8;
  assign near_one = line_one < reach;
  assign near_two = line_two < reach;

  // descriptors from each line start (or the fetch index) to the tail
  assign ahead_one = p4_tail_ahead - 16'(start);
  assign ahead_two = p4_tail_ahead - 16'(start) + 16'(first_one) - 16'd8;
  assign full_one  = ahead_one >= (16'd8 - 16'(first_one));
  assign full_two  = ahead_two >= 16'd8;
  assign last_one  = full_one ? 4'd8 : ({1'b0, first_one} + ahead_one[3:0]);
  assign last_two  = full_two ? 4'd8 : ahead_two[3:0];

  // room in the issue queue, counting the push of the previous evaluation
  assign issue_room = 3'(ISSUE_DEPTH) - issue_stored - {1'b0, pending_push};

  // Only the probe that restarts an empty queue may take the last free place
  // of the issue queue. Picks evaluate some queue in nearly every cycle, and
  // while the tracker was full they took each freed place, so that an empty
  // queue waited for microseconds; probes of empty queues come every few
  // tens of cycles and now find that place.
  logic [2:0] room_one;

  assign room_one  = p4_probe ? 3'd1 : 3'd2;
  assign issue_one = active && (ahead_one != 16'd0) && near_one && (p4_lines != 2'd2) &&
                     (issue_room >= room_one);
  assign issue_two = issue_one && full_one && (ahead_two != 16'd0) && near_two &&
                     (p4_lines == 2'd0) && (issue_room >= room_one + 3'd1);

  // new fetch index less the grant index
  always_comb begin
    if (issue_two) begin
      fetch_ahead_next = full_two ? 16'(signed'(line_two)) + (p4_grant ? 16'd9 : 16'd8) : p4_tail_ahead;
    end else if (issue_one) begin
      fetch_ahead_next = full_one ? 16'(signed'(line_two)) + (p4_grant ? 16'd1 : 16'd0) : p4_tail_ahead;
    end else begin
      fetch_ahead_next = 16'(start);
    end
  end

  assign line_index = p4_grant_index + 16'(start);
  // only a restart issues a line at a probe or for a dropped queue, so the
  // probe and dropped flops stand for it
  assign line_reach = (p4_probe || p4_dropped) ? REACH_RESTART :
                      (!p4_slow ? REACH_FULL : (p4_slower ? REACH_SLOWER : REACH_SLOW));

  issue_t push_one;
  issue_t push_two;
  logic [15:0] commit_grant_index;
  logic [15:0] commit_fetch_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      pending_push <= '0;
    end else begin
      commit_valid <= active;
      pending_push <= issue_two ? 2'd2 : (issue_one ? 2'd1 : 2'd0);
    end
    commit_queue       <= p4_queue;
    commit_lines       <= issue_two ? 2'd2 : (issue_one ? 2'd1 : 2'd0);
    commit_pending     <= fetch_ahead_next != p4_tail_ahead;
    commit_restart     <= restart;
    commit_grant_index <= p4_grant_index;
    commit_fetch_ahead <= fetch_ahead_next;
    push_one           <= '{queue: p4_queue, line: line_index[15:3], first: first_one,
                            last: last_one, reach: line_reach, has_older: 1'b0};
    push_two           <= '{queue: p4_queue, line: line_index[15:3] + 13'd1, first: 3'd0,
                            last: last_two, reach: line_reach, has_older: 1'b1};
  end

  assign commit_fetch = 15'(commit_grant_index + commit_fetch_ahead);

  // ===========================================================================
  // Issue queue
  // ===========================================================================
  issue_t      issue_fifo [ISSUE_DEPTH];
  logic [1:0]  issue_write;
  logic [1:0]  issue_read;

  logic             alloc;
  logic [TW-1:0]    alloc_id;
  logic             alloc_found;

  // tracker
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [8:0]                 entry_queue  [TRACKER_ENTRIES];
  logic [12:0]                entry_line   [TRACKER_ENTRIES];
  logic [2:0]                 entry_first  [TRACKER_ENTRIES];
  logic [3:0]                 entry_last   [TRACKER_ENTRIES];
  logic [1:0]                 entry_need   [TRACKER_ENTRIES];
  logic [1:0]                 entry_got    [TRACKER_ENTRIES];
  logic [1:0]                 entry_done   [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_older;
  logic [1:0]                 entry_reach  [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_request;
  logic [TRACKER_ENTRIES-1:0] entry_sent;
  logic [TRACKER_ENTRIES-1:0] entry_beats;
  logic [TRACKER_ENTRIES-1:0] entry_discard;

  assign issue_pop   = (issue_stored != 3'd0) && alloc_found;
  assign alloc       = issue_pop;

  always_ff @(posedge clk) begin
    logic [1:0] write_at;
    if (!rst_n) begin
      issue_write  <= '0;
      issue_read   <= '0;
      issue_stored <= '0;
    end else begin
      // an older line freed now no longer holds back a waiting one
      for (int i = 0; i < ISSUE_DEPTH; i++) begin
        if (release_entry && issue_fifo[i].queue == release_queue) begin
          issue_fifo[i].has_older <= 1'b0;
        end
      end
      write_at = issue_write;
      if (commit_valid && commit_lines != 2'd0) begin
        issue_fifo[write_at]           <= push_one;
        issue_fifo[write_at].has_older <= commit_older;
        write_at = write_at + 2'd1;
      end
      if (commit_valid && commit_lines == 2'd2) begin
        issue_fifo[write_at] <= push_two;
        write_at = write_at + 2'd1;
      end
      issue_write  <= write_at;
      if (issue_pop) begin
        issue_read <= issue_read + 2'd1;
      end
      issue_stored <= issue_stored + (commit_valid ? {1'b0, commit_lines} : 3'd0) - (issue_pop ? 3'd1 : 3'd0);
    end
  end

  // ===========================================================================
  // Tracker allocation
  // ===========================================================================
  issue_t next_issue;

  assign next_issue = issue_fifo[issue_read];

  always_comb begin
    alloc_found = 1'b0;
    alloc_id    = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_found = 1'b1;
        alloc_id    = TW'(i);
      end
    end
  end

  // ===========================================================================
  // Request sender
  // ===========================================================================
  logic          choose;
  logic [TW-1:0] choose_id;
  logic          chosen_valid;
  logic [TW-1:0] chosen_id;
  logic [TW-1:0] out_id;
  logic          out_load;
  logic          request_any;

  always_comb begin
    request_any = 1'b0;
    choose_id   = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (entry_request[i]) begin
        request_any = 1'b1;
        choose_id   = TW'(i);
      end
    end
  end

  assign out_load = chosen_valid && (!fetch_req_valid || fetch_req_ready);
  assign choose   = request_any && mem_link_up && (!chosen_valid || out_load);

  // line address: ring base + queue * ring size + line within the ring
  logic [57:0] line_address;
  logic [12:0] line_mask;
  logic [8:0]  chosen_queue;
  logic [12:0] chosen_line;

  assign line_mask    = 13'((14'd1 << (cfg_ring_log2 - 4'd3)) - 14'd1);
  assign line_address = cfg_ring_base + (58'(chosen_queue) << (cfg_ring_log2 - 4'd3)) +
                        58'(chosen_line & line_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid    <= 1'b0;
      fetch_req_valid <= 1'b0;
    end else begin
      if (choose) begin
        chosen_valid <= 1'b1;
      end else if (out_load) begin
        chosen_valid <= 1'b0;
      end
      if (out_load) begin
        fetch_req_valid <= 1'b1;
      end else if (fetch_req_ready) begin
        fetch_req_valid <= 1'b0;
      end
    end
    if (choose) begin
      chosen_id    <= choose_id;
      chosen_queue <= entry_queue[choose_id];
      chosen_line  <= entry_line[choose_id];
    end
    if (out_load) begin
      out_id         <= chosen_id;
      fetch_req_data <= {chosen_line, 3'b000, chosen_queue, 7'(chosen_id), line_address};
    end
  end

  // ===========================================================================
  // Response intake
  // ===========================================================================
  // arrival register, then a lookup of the tag before the row buffers
  logic          arrive_valid;
  logic [TW-1:0] arrive_tag;
  logic [127:0]  arrive_data;
  logic [1:0]    arrive_number;
  logic          arrive_row;
  logic [2:0]    arrive_first;
  logic [3:0]    arrive_last;

  logic          beat_held;
  logic          beat_valid;
  logic [TW-1:0] beat_tag;
  logic [127:0]  beat_data;
  logic [1:0]    beat_number;
  logic [8:0]    beat_queue;
  logic          beat_needed;
  logic [2:0]    beat_count;
  logic          capture;
  logic [BW-1:0] capture_id;

  assign fetch_rsp_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fetch_rsp_valid && fetch_rsp_ready && mem_link_up;
    end
    arrive_tag  <= fetch_rsp_data[128 +: TW];
    arrive_data <= fetch_rsp_data[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up) begin
      arrive_number <= '0;
    end else if (arrive_valid) begin
      arrive_number <= arrive_number + 2'd1;
    end
  end

  assign arrive_row   = arrive_number[1];
  assign arrive_first = entry_first[arrive_tag];
  assign arrive_last  = entry_last[arrive_tag];

  // a beat still in flight when the link drops is thrown away
  assign beat_valid = beat_held && mem_link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= arrive_valid && mem_link_up;
    end
    beat_tag    <= arrive_tag;
    beat_data   <= arrive_data;
    beat_number <= arrive_number;
    beat_queue  <= entry_queue[arrive_tag];
    beat_needed <= entry_need[arrive_tag][arrive_row] && !entry_got[arrive_tag][arrive_row];
    // new descriptors in this row
    if (!arrive_row) begin
      beat_count <= 3'(((arrive_last > 4'd4) ? 4'd4 : arrive_last) - {1'b0, arrive_first});
    end else begin
      beat_count <= 3'(arrive_last - ((arrive_first > 3'd4) ? {1'b0, arrive_first} : 4'd4));
    end
  end

  // row buffers
  logic [ROW_BUFFERS-1:0] buffer_valid;
  logic [ROW_BUFFERS-1:0] buffer_full;
  logic [TW-1:0]          buffer_tag   [ROW_BUFFERS];
  logic                   buffer_row   [ROW_BUFFERS];
  logic [8:0]             buffer_queue [ROW_BUFFERS];
  logic [2:0]             buffer_count [ROW_BUFFERS];
  logic [3:0]             buffer_age   [ROW_BUFFERS];
  logic [255:0]           buffer_data  [ROW_BUFFERS];
  logic [ROW_BUFFERS-1:0] buffer_waiting;
  logic [ROW_BUFFERS-1:0] buffer_stalled;
  logic [2:0]             buffer_quiet [ROW_BUFFERS];
  logic [ROW_BUFFERS-1:0] buffer_served;

  logic          buffer_found;
  logic [BW-1:0] buffer_id;
  logic [BW:0]   buffers_free;

  always_comb begin
    buffer_found = 1'b0;
    buffer_id    = '0;
    buffers_free = '0;
    for (int i = ROW_BUFFERS - 1; i >= 0; i--) begin
      if (!buffer_valid[i]) begin
        buffer_found = 1'b1;
        buffer_id    = BW'(i);
        buffers_free = buffers_free + 1'b1;
      end
    end
  end

  logic beat_row;
  logic beat_want;
  logic beat_start;
  logic beat_skip_drop;
  logic beat_no_room;
  logic beat_reclaim;

  // waiting row of a stalled channel, picked below
  logic          reclaim_found;
  logic [BW-1:0] reclaim_buffer;
  logic [TW-1:0] reclaim_tag;
  logic          reclaim_row;
  logic [8:0]    reclaim_queue;

  assign beat_row       = beat_number[1];
  assign beat_start     = beat_valid && !beat_number[0];
  assign beat_want      = beat_needed && !entry_discard[beat_tag] && !dropped[beat_queue];
  assign beat_no_room   = beat_start && beat_want && !buffer_found;
  assign beat_skip_drop = beat_start && beat_needed && !entry_discard[beat_tag] && dropped[beat_queue];
  assign beat_reclaim   = beat_no_room && reclaim_found;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up) begin
      capture     <= 1'b0;
    end else if (beat_valid) begin
      if (beat_start) begin
        capture    <= beat_want && (buffer_found || reclaim_found);
        capture_id <= buffer_found ? buffer_id : reclaim_buffer;
      end else begin
        capture    <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Install engine: pick a full buffer, check order and room, stage it
  // ===========================================================================
  logic          select_valid;
  logic [BW-1:0] select_id;
  logic [BW-1:0] select_pointer;
  logic          select_found;
  logic [BW-1:0] select_next;

  always_comb begin
    select_found = 1'b0;
    select_next  = '0;
    for (int i = 2 * ROW_BUFFERS - 1; i >= 0; i--) begin
      if (i >= int'(select_pointer) && i < int'(select_pointer) + ROW_BUFFERS &&
          buffer_full[i % ROW_BUFFERS] && !(select_valid && select_id == BW'(i % ROW_BUFFERS))) begin
        select_found = 1'b1;
        select_next  = BW'(i % ROW_BUFFERS);
      end
    end
  end

  logic          stage_valid;
  logic [TW-1:0] stage_tag;
  logic          stage_row;
  logic [8:0]    stage_queue;
  logic [2:0]    stage_count;

  logic [TW-1:0] check_tag;
  logic          check_row;
  logic          check_discard;
  logic          check_expired;
  logic          check_order;
  logic          check_stage;
  logic          check_give_up;

  assign check_tag     = buffer_tag[select_id];
  assign check_row     = buffer_row[select_id];
  assign check_queue   = buffer_queue[select_id];
  assign check_expired = (buffer_age[select_id] == 4'(BUFFER_AGE_LIMIT)) && (buffers_free <= (BW+1)'(1)) &&
                         !buffer_served[select_id];
  assign check_discard = select_valid && (dropped[check_queue] || entry_discard[check_tag]);
  assign check_give_up = select_valid && !check_discard && check_expired && !beat_no_room && !beat_skip_drop;
  assign check_order   = !entry_older[check_tag] &&
                         (!check_row || entry_done[check_tag][0] || !entry_need[check_tag][0]);
  assign check_stage   = select_valid && !check_discard && !check_give_up && check_order &&
                         (check_count <= 4'd4) && !stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      select_pointer <= '0;
      stage_valid    <= 1'b0;
    end else begin
      // The buffer under check is not selected again in the same cycle. A
      // buffer given up to an arriving row as it is selected is skipped.
      select_valid <= select_found && !(beat_reclaim && reclaim_buffer == select_next);
      if (select_found) begin
        select_id      <= select_next;
        select_pointer <= select_next + BW'(1);
      end
      if (check_stage) begin
        stage_valid <= 1'b1;
      end else if (write_done) begin
        stage_valid <= 1'b0;
      end
    end
    if (check_stage) begin
      stage_tag   <= check_tag;
      stage_row   <= check_row;
      stage_queue <= check_queue;
      stage_count <= buffer_count[select_id];
      write_bank  <= state_bank(check_queue) + 2'(check_row);
      write_row   <= {check_queue[8:2], check_row};
      write_data  <= buffer_data[select_id];
    end
  end

  assign write_valid   = stage_valid;
  assign install_valid = write_done;
  assign install_queue = stage_queue;
  assign install_count = stage_count;

  // row holding the first slot that its line needs
  logic check_first;

  assign check_first = !check_row || !entry_need[check_tag][0];

  // A first row that has waited for its queue to drain marks the queue
  // slow. Its wait is what the line would have to spare if read four picks
  // later. The other row of a line waits four picks longer and marks nothing.
  logic slow_found;
  logic tight_found;

  assign slow_found = select_valid && !check_discard && !check_give_up && check_order && check_first &&
                      (check_count > 4'd4) && (buffer_age[select_id] >= 4'(SLOW_AGE));

  // drops: from the intake (no buffer) or from a buffer given up
  assign drop_valid = beat_no_room || beat_skip_drop || check_give_up;
  assign drop_queue = beat_reclaim ? reclaim_queue :
                      (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;

  // ---------------------------------------------------------------------------
  // Reclaim pick
  // ---------------------------------------------------------------------------
  // A row that finds no free buffer takes the lowest buffer whose row waits
  // for its queue to drain while its channel is stalled, leaving out the
  // buffer under check and rows of the arriving row's own queue. The two
  // lowest such buffers are picked and registered in the cycle before, to
  // keep the pick off the drop path, and the first of them that still
  // qualifies is taken. The age give-up is held off in that cycle by
  // beat_no_room, so one drop is reported. Rows that have not yet been found
  // waiting are left alone, since a row that has just arrived may be the
  // first line of a queue that caches nothing, and so are rows served at
  // their pace (SERVED_TICKS), since their channel is paced, not blocked.
  logic [CHANNELS-1:0]    channel_stalled;
  logic [ROW_BUFFERS-1:0] reclaim_waiting;
  logic [ROW_BUFFERS-1:0] reclaim_first;
  logic [ROW_BUFFERS-1:0] reclaim_second;
  logic [ROW_BUFFERS-1:0] first_pick;
  logic [ROW_BUFFERS-1:0] second_pick;
  logic [BW-1:0]          first_buffer,  second_buffer;
  logic [TW-1:0]          first_tag,     second_tag;
  logic                   first_row,     second_row;
  logic [8:0]             first_queue,   second_queue;
  logic                   first_ready,   second_ready;
  logic [ROW_BUFFERS-1:0] reclaim_pick;

  typedef struct packed {
    logic [BW-1:0] buffer;
    logic [TW-1:0] tag;
    logic          row;
    logic [8:0]    queue;
  } pick_t;

  pick_t next_first;
  pick_t next_second;

  always_ff @(posedge clk) begin
    channel_stalled <= channel_stall;
  end

  for (genvar b = 0; b < ROW_BUFFERS; b++) begin : g_reclaim
    logic [ROW_BUFFERS-1:0] below;
    assign below              = reclaim_waiting & (((ROW_BUFFERS)'(1) << b) - 1'b1);
    assign reclaim_waiting[b] = buffer_full[b] && buffer_waiting[b] && buffer_stalled[b] && !buffer_served[b];
    assign reclaim_first[b]   = reclaim_waiting[b] && below == '0;
    assign reclaim_second[b]  = reclaim_waiting[b] && below != '0 && (below & (below - 1'b1)) == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pick  <= '0;
      second_pick <= '0;
    end else begin
      first_pick  <= reclaim_first;
      second_pick <= reclaim_second;
    end
  end

  always_comb begin
    next_first  = '{default: '0};
    next_second = '{default: '0};
    for (int i = 0; i < ROW_BUFFERS; i++) begin
      next_first.buffer  |= reclaim_first[i] ? BW'(i) : '0;
      next_first.tag     |= reclaim_first[i] ? buffer_tag[i] : '0;
      next_first.row     |= reclaim_first[i] && buffer_row[i];
      next_first.queue   |= reclaim_first[i] ? buffer_queue[i] : '0;
      next_second.buffer |= reclaim_second[i] ? BW'(i) : '0;
      next_second.tag    |= reclaim_second[i] ? buffer_tag[i] : '0;
      next_second.row    |= reclaim_second[i] && buffer_row[i];
      next_second.queue  |= reclaim_second[i] ? buffer_queue[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    {first_buffer, first_tag, first_row, first_queue}     <= next_first;
    {second_buffer, second_tag, second_row, second_queue} <= next_second;
  end

  // A picked row keeps its tag, row and queue while it waits, since an open
  // clears its waiting flag.
  assign first_ready  = |(first_pick & reclaim_waiting) && !(select_valid && select_id == first_buffer) &&
                        first_queue != beat_queue;
  assign second_ready = |(second_pick & reclaim_waiting) && !(select_valid && select_id == second_buffer) &&
                        second_queue != beat_queue;

  assign reclaim_found  = first_ready || second_ready;
  assign reclaim_pick   = first_ready ? first_pick : second_pick;
  assign reclaim_buffer = first_ready ? first_buffer : second_buffer;
  assign reclaim_tag    = first_ready ? first_tag : second_tag;
  assign reclaim_row    = first_ready ? first_row : second_row;
  assign reclaim_queue  = first_ready ? first_queue : second_queue;

  // ---------------------------------------------------------------------------
  // Buffer flops
  // ---------------------------------------------------------------------------
  logic [5:0] age_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_tick <= '0;
    end else begin
      age_tick <= age_tick + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reach from row-buffer use and read latency
  // ---------------------------------------------------------------------------
  // Rows that return long before their head-cache rows drain hold row
  // buffers, and short reads in any order overflow them. The reach of every
  // queue is cut by one after each tick of 64 cycles whose mean buffer use
  // exceeds BUFFERS_HIGH, and given back by one after a tick below
  // BUFFERS_LOW. Rows that wait for a stalled channel, and are not served at
  // their pace, are not counted, since an arriving row takes their buffers.
  //
  // The cut stops at a floor taken from the last read timed, one at a time,
  // from its request to its first beat. The floor is its latency in cycles
  // divided by 32, the interval of a queue at the fair share of the peak
  // rate, plus three, or the grants of its class meanwhile plus two, so
  // reads of 400 ns are never cut and a class picked often keeps its reach.
  // Grants are counted per class because the queues of a class take turns
  // at its pace, and a read of the queue waiting its turn sees none. A class
  // granted four times or more adds half its count again, for its picks in
  // the 20 or so cycles before the request and after the first beat.
  logic          timing;
  logic [TW-1:0] timed_tag;
  logic [8:0]    timed_queue;
  logic [9:0]    timed_cycles;
  logic [3:0]    timed_picks;
  logic [5:0]    cycles_reach;
  logic [5:0]    picks_reach;
  logic [5:0]    reach_floor;
  logic [5:0]    reach_cut;
  logic [5:0]    reach_next;
  logic [BW:0]   use_now;
  logic [BW+6:0] use_sum;
  logic          use_high;
  logic          use_low;
  logic [8:0]    out_queue;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_queue <= chosen_queue;
    end
  end

  assign cycles_reach = (timed_cycles[9:5] >= 5'(FETCH_AHEAD - 3)) ? 6'(FETCH_AHEAD) : 6'(timed_cycles[9:5]) + 6'd3;
  assign picks_reach  = 6'(timed_picks) + ((timed_picks[3:2] != 2'd0) ? 6'(timed_picks[3:1]) : 6'd0) + 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up) begin
      timing      <= 1'b0;
      reach_floor <= 6'(FETCH_AHEAD);
    end else if (!timing) begin
      timing       <= fetch_req_valid && fetch_req_ready;
      timed_tag    <= out_id;
      timed_queue  <= out_queue;
      timed_cycles <= '0;
      timed_picks  <= '0;
    end else if ((arrive_valid && arrive_tag == timed_tag) || timed_cycles == '1) begin
      timing      <= 1'b0;
      reach_floor <= (cycles_reach > picks_reach) ? cycles_reach : picks_reach;
    end else begin
      timed_cycles <= timed_cycles + 10'd1;
      if (p4_valid && p4_grant && p4_queue[8:2] == timed_queue[8:2] && timed_picks != 4'hF) begin
        timed_picks <= timed_picks + 4'd1;
      end
    end
  end

  always_comb begin
    use_now = '0;
    for (int i = 0; i < ROW_BUFFERS; i++) begin
      use_now = use_now + (BW+1)'(buffer_valid[i] && !(buffer_waiting[i] && buffer_stalled[i] && !buffer_served[i]));
    end
  end

  assign use_high   = use_sum > (BW+7)'(64 * BUFFERS_HIGH);
  assign use_low    = use_sum < (BW+7)'(64 * BUFFERS_LOW);
  assign reach_next = 6'(FETCH_AHEAD) - reach_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_cut   <= '0;
      use_sum     <= '0;
    end else begin
      if (age_tick == 6'd63) begin
        use_sum <= (BW+7)'(use_now);
        if (use_high && reach_next > reach_floor && reach_next > 6'(FETCH_AHEAD_LEAST)) begin
          reach_cut <= reach_cut + 6'd1;
        end else if ((use_low || reach_next < reach_floor) && reach_cut != '0) begin
          reach_cut <= reach_cut - 6'd1;
        end
      end else begin
        use_sum <= use_sum + (BW+7)'(use_now);
      end
    end
  end

  // A first row staged without waiting, with one to four descriptors
  // cached, would have come too late at a reach four picks shorter, so it
  // holds its class at the reach it was read at (slow_again tells which).
  // Rows read at the slower reach or by a restart tell nothing of the kind,
  // nor do rows staged while the reach is cut, and one that finds none
  // cached belongs to a queue that has starved.
  assign tight_found = check_stage && check_first && !buffer_waiting[select_id] && (check_count != 4'd0) &&
                       (reach_cut == '0) &&
                       (entry_reach[check_tag] == REACH_FULL || entry_reach[check_tag] == REACH_SLOW);

  // registered before they fan out to the class and queue flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_valid  <= 1'b0;
      tight_valid <= 1'b0;
    end else begin
      slow_valid  <= slow_found;
      tight_valid <= tight_found;
    end
    slow_queue <= check_queue;
    slow_again <= entry_reach[check_tag] == REACH_SLOW;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_full   <= 8'(FETCH_AHEAD);
      reach_slow   <= 8'(FETCH_AHEAD_SLOW);
      reach_slower <= 8'(FETCH_AHEAD_SLOWER);
    end else begin
      reach_full   <= 8'(reach_next);
      reach_slow   <= (reach_next < 6'(FETCH_AHEAD_SLOW)) ? 8'(reach_next) : 8'(FETCH_AHEAD_SLOW);
      reach_slower <= (reach_next < 6'(FETCH_AHEAD_SLOWER)) ? 8'(reach_next) : 8'(FETCH_AHEAD_SLOWER);
    end
  end

  for (genvar b = 0; b < ROW_BUFFERS; b++) begin : g_buffer
    logic open;
    logic close;
    logic leave;
    logic abandon;
    logic reopen;
    logic checked;

    assign open    = beat_start && beat_want && ((buffer_found && (buffer_id == BW'(b))) || reopen);
    assign reopen  = beat_reclaim && reclaim_pick[b];
    assign close   = beat_valid && beat_number[0] && capture && (capture_id == BW'(b));
    assign leave   = select_valid && (select_id == BW'(b)) && (check_discard || check_give_up || check_stage);
    // a row cut short by the link going down is thrown away
    assign abandon = !mem_link_up && capture && (capture_id == BW'(b));
    assign checked = select_valid && (select_id == BW'(b));

    // ticks since the row's queue was last granted, counted from the row's
    // arrival: a row that has not seen a grant of its queue is not served
    always_ff @(posedge clk) begin
      if (p4_valid && p4_grant && p4_queue == (open ? beat_queue : buffer_queue[b])) begin
        buffer_quiet[b] <= '0;
      end else if (!rst_n || open) begin
        buffer_quiet[b] <= 3'(SERVED_TICKS);
      end else if (age_tick == 6'd0 && buffer_quiet[b] != 3'(SERVED_TICKS)) begin
        buffer_quiet[b] <= buffer_quiet[b] + 3'd1;
      end
    end
    assign buffer_served[b] = buffer_quiet[b] != 3'(SERVED_TICKS);

    // channel stall and waiting flags
    always_ff @(posedge clk) begin
      buffer_stalled[b] <= channel_stalled[buffer_queue[b][8:4]];
      if (!rst_n || open || leave || abandon) begin
        buffer_waiting[b] <= 1'b0;
      end else if (checked) begin
        buffer_waiting[b] <= check_count > 4'd4;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
        buffer_full[b]  <= 1'b0;
      end else if (open) begin
        buffer_valid[b] <= 1'b1;
        buffer_full[b]  <= 1'b0;
      end else if (close) begin
        buffer_full[b]  <= 1'b1;
      end else if (leave || abandon) begin
        buffer_valid[b] <= 1'b0;
        buffer_full[b]  <= 1'b0;
      end
      if (open) begin
        buffer_tag[b]          <= beat_tag;
        buffer_row[b]          <= beat_row;
        buffer_queue[b]        <= beat_queue;
        buffer_count[b]        <= beat_count;
        buffer_data[b][127:0]  <= beat_data;
        buffer_age[b]          <= '0;
      end else if (close) begin
        buffer_data[b][255:128] <= beat_data;
      end else if (buffer_full[b] && age_tick == 6'd0 && buffer_age[b] != 4'(BUFFER_AGE_LIMIT)) begin
        buffer_age[b] <= buffer_age[b] + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Tracker entries
  // ===========================================================================
  // an entry chosen here is freed in the next cycle
  logic [TRACKER_ENTRIES-1:0] releasable;
  logic                       release_found;
  logic [TW-1:0]              release_next;

  always_comb begin
    release_found = 1'b0;
    release_next  = '0;
    for (int i = TRACKER_ENTRIES - 1; i >= 0; i--) begin
      if (releasable[i] && !(release_entry && release_id == TW'(i))) begin
        release_found = 1'b1;
        release_next  = TW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry <= 1'b0;
    end else begin
      release_entry <= release_found;
    end
    release_id    <= release_next;
    release_queue <= entry_queue[release_next];
  end

  assign free_valid = release_entry;
  assign free_queue = release_queue;

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic allocate;
    logic sent_now;
    logic beat_here;
    logic got_set;
    logic [1:0] done_set;
    logic discard_set;

    assign allocate  = alloc && (alloc_id == TW'(e));
    assign sent_now  = fetch_req_valid && fetch_req_ready && (out_id == TW'(e));
    assign beat_here = beat_valid && (beat_tag == TW'(e));
    assign got_set   = beat_here && beat_number[0] && capture;
    assign discard_set = (beat_here && ((beat_no_room && !reclaim_found) || beat_skip_drop)) ||
                         (beat_reclaim && reclaim_tag == TW'(e));

    always_comb begin
      done_set = '0;
      if (write_done && stage_tag == TW'(e)) begin
        done_set[stage_row] = 1'b1;
      end
      if (select_valid && check_discard && check_tag == TW'(e)) begin
        done_set[check_row] = 1'b1;
      end
      if (check_give_up && check_tag == TW'(e)) begin
        done_set[check_row] = 1'b1;
      end
      if (beat_reclaim && reclaim_tag == TW'(e)) begin
        done_set[reclaim_row] = 1'b1;
      end
    end

    assign releasable[e] = entry_valid[e] && entry_beats[e] &&
                           (entry_discard[e] ? ((entry_got[e] & ~entry_done[e]) == 2'b00)
                                             : (entry_done[e] == entry_need[e])) &&
                           !(stage_valid && stage_tag == TW'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]   <= 1'b0;
        entry_request[e] <= 1'b0;
        entry_sent[e]    <= 1'b0;
        entry_beats[e]   <= 1'b0;
        entry_discard[e] <= 1'b0;
        entry_older[e]   <= 1'b0;
        entry_got[e]     <= '0;
        entry_done[e]    <= '0;
      end else if (allocate) begin
        entry_valid[e]   <= 1'b1;
        entry_request[e] <= 1'b1;
        entry_sent[e]    <= 1'b0;
        entry_beats[e]   <= 1'b0;
        entry_discard[e] <= 1'b0;
        entry_older[e]   <= next_issue.has_older &&
                            !(release_entry && release_queue == next_issue.queue);
        entry_got[e]     <= '0;
        entry_done[e]    <= '0;
      end else begin
        if (release_entry && release_id == TW'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (release_entry && release_queue == entry_queue[e]) begin
          entry_older[e] <= 1'b0;
        end
        if (choose && choose_id == TW'(e)) begin
          entry_request[e] <= 1'b0;
        end
        if (sent_now) begin
          entry_sent[e] <= 1'b1;
        end
        if (beat_here && beat_number == 2'd3) begin
          entry_beats[e] <= 1'b1;
        end
        if (got_set) begin
          entry_got[e][beat_row] <= 1'b1;
        end
        entry_done[e] <= entry_done[e] | done_set;
        if (discard_set || (check_give_up && check_tag == TW'(e))) begin
          entry_discard[e] <= 1'b1;
        end
        // link down: reads sent and not complete are read again, or given
        // up if their line was dropped
        if (!mem_link_up && entry_valid[e] && entry_sent[e] && !entry_beats[e]) begin
          if (entry_discard[e]) begin
            entry_beats[e] <= 1'b1;
          end else begin
            entry_sent[e]    <= 1'b0;
            entry_request[e] <= 1'b1;
          end
        end
      end
      if (allocate) begin
        entry_queue[e] <= next_issue.queue;
        entry_line[e]  <= next_issue.line;
        entry_first[e] <= next_issue.first;
        entry_last[e]  <= next_issue.last;
        entry_need[e]  <= {next_issue.last > 4'd4, next_issue.first < 3'd4};
        entry_reach[e] <= next_issue.reach;
      end
    end
  end

endmodule
