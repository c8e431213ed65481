// ===========================================================================
// sch_cxl_port.sv: CXL.mem request and response side
// ===========================================================================

module sch_cxl_port #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,

  // Line reads out of the request FIFO
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [89:0]  request_data,

  // Beats into the response FIFO
  output logic         response_valid,
  input  logic         response_ready,
  output logic [134:0] response_data,

  // CXL.mem
  output logic         cxl_req_valid,
  input  logic         cxl_req_ready,
  output logic [127:0] cxl_req_data,
  input  logic         cxl_rsp_valid,
  output logic         cxl_rsp_ready,
  input  logic [127:0] cxl_rsp_data,
  input  logic [6:0]   cxl_rsp_tag
);

  // ---------------------------------------------------------------------------
  // Tags owed by CXL
  // ---------------------------------------------------------------------------
  // A tag is outstanding from the load of its request until its fourth beat. When the link drops while this
  // side stays out of reset, the core side was reset: every outstanding tag becomes stale, its beats are
  // dropped, and a new request for a stale tag waits until the old read has ended.

  localparam int         TAG_BITS  = $clog2(TRACKER_ENTRIES);
  localparam logic [7:0] TAG_LIMIT = 8'(TRACKER_ENTRIES);

  logic [TRACKER_ENTRIES-1:0] outstanding;
  logic [TRACKER_ENTRIES-1:0] stale;
  logic [TRACKER_ENTRIES-1:0] issue_mask;
  logic [TRACKER_ENTRIES-1:0] finish_mask;
  logic                       link_was_up;
  logic                       core_lost;

  assign core_lost = link_was_up & ~link_up;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  logic [15:0]  head_index;
  logic [8:0]   head_queue;
  logic [6:0]   head_tag;
  logic [57:0]  head_line;
  logic         head_blocked;
  logic         request_load;
  logic         request_sent;
  logic         request_pending;
  logic [127:0] request_word;
  logic [31:0]  sequence_count;

  assign head_index = request_data[89:74];
  assign head_queue = request_data[73:65];
  assign head_tag   = request_data[64:58];
  assign head_line  = request_data[57:0];

  assign head_blocked  = {1'b0, head_tag} < TAG_LIMIT && stale[head_tag[TAG_BITS-1:0]];
  assign request_sent  = request_pending & cxl_req_ready;
  assign request_ready = ~head_blocked & (~request_pending | cxl_req_ready);
  assign request_load  = request_valid & request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      sequence_count  <= '0;
    end else begin
      if (request_load) begin
        request_pending <= 1'b1;
        sequence_count  <= sequence_count + 32'd1;
      end else if (request_sent) begin
        request_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_word <= {sequence_count, head_index, head_queue, head_tag, head_line, 6'b0};
    end
  end

  assign cxl_req_valid = request_pending;
  assign cxl_req_data  = request_word;

  // ---------------------------------------------------------------------------
  // Response intake
  // ---------------------------------------------------------------------------
  // Beats land in a two-entry buffer so that cxl_rsp_ready comes straight from a flop.

  logic         slot_valid [2];
  logic [6:0]   slot_tag   [2];
  logic [127:0] slot_data  [2];
  logic         slot_head;
  logic         slot_tail;
  logic [1:0]   slot_count;
  logic [1:0]   slot_count_next;
  logic         intake_ready;
  logic         beat_in;
  logic         beat_valid;
  logic [6:0]   beat_tag;
  logic [127:0] beat_data;
  logic         beat_drop;
  logic         beat_done;
  logic [1:0]   beat_number;

  assign beat_in    = cxl_rsp_valid & intake_ready;
  assign beat_valid = slot_valid[slot_head];
  assign beat_tag   = slot_tag[slot_head];
  assign beat_data  = slot_data[slot_head];

  // Beats of stale tags and beats that meet a dropped link are taken and discarded
  assign beat_drop      = ~link_up || {1'b0, beat_tag} >= TAG_LIMIT || stale[beat_tag[TAG_BITS-1:0]];
  assign beat_done      = beat_valid & (beat_drop | response_ready);
  assign response_valid = beat_valid & ~beat_drop;
  assign response_data  = {beat_tag, beat_data};

  assign slot_count_next = slot_count + 2'(beat_in) - 2'(beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
      slot_head     <= 1'b0;
      slot_tail     <= 1'b0;
      slot_count    <= '0;
      intake_ready  <= 1'b0;
      beat_number   <= '0;
    end else begin
      if (beat_done) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head             <= ~slot_head;
        beat_number           <= beat_number + 2'd1;
      end
      if (beat_in) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail             <= ~slot_tail;
      end
      slot_count   <= slot_count_next;
      intake_ready <= slot_count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      slot_tag[slot_tail]  <= cxl_rsp_tag;
      slot_data[slot_tail] <= cxl_rsp_data;
    end
  end

  assign cxl_rsp_ready = intake_ready;

  // ---------------------------------------------------------------------------
  // Tag bookkeeping
  // ---------------------------------------------------------------------------

  always_comb begin
    issue_mask  = '0;
    finish_mask = '0;
    if (request_load && {1'b0, head_tag} < TAG_LIMIT) begin
      issue_mask[head_tag[TAG_BITS-1:0]] = 1'b1;
    end
    if (beat_done && beat_number == 2'd3 && {1'b0, beat_tag} < TAG_LIMIT) begin
      finish_mask[beat_tag[TAG_BITS-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stale       <= '0;
      link_was_up <= 1'b0;
    end else begin
      outstanding <= (outstanding | issue_mask) & ~finish_mask;
      if (core_lost) begin
        stale <= (outstanding | issue_mask) & ~finish_mask;
      end else begin
        stale <= stale & ~finish_mask;
      end
      link_was_up <= link_up;
    end
  end

endmodule
