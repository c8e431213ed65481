// ===========================================================================
// sch_core.sv: clk_core scheduler cluster
// ===========================================================================

module sch_core
  import sch_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic          clk,
  input  logic          rst_n,

  // enqueue
  input  logic          enq_valid,
  output logic          enq_ready,
  input  logic [47:0]   enq_data,

  // grant
  output logic          gnt_valid,
  input  logic          gnt_ready,
  output logic [95:0]   gnt_data,

  // credits
  input  logic          crd_valid,
  output logic          crd_ready,
  input  logic [4:0]    crd_channel,
  input  logic [7:0]    crd_count,

  // line reads
  output logic          fetch_req_valid,
  input  logic          fetch_req_ready,
  output logic [89:0]   fetch_req_data,
  input  logic          fetch_rsp_valid,
  output logic          fetch_rsp_ready,
  input  logic [134:0]  fetch_rsp_data,
  input  logic          mem_link_up,

  // configuration
  input  logic          cfg_enable,
  input  logic [63:6]   cfg_ring_base,
  input  logic [3:0]    cfg_ring_log2,
  input  logic [63:0]   cfg_class_quantum,
  input  logic [63:0]   cfg_queue_quantum,
  input  logic [19:0]   cfg_channel_burst,
  input  logic [19:0]   cfg_class_burst,
  input  logic [511:0]  cfg_channel_rate,

  // class rates
  input  logic          class_rate_req,
  input  logic          class_rate_write,
  input  logic [6:0]    class_rate_index,
  input  logic [15:0]   class_rate_wdata,
  output logic          class_rate_ack,
  output logic [15:0]   class_rate_rdata,

  // status
  output logic          status_init_done,
  input  logic [4:0]    status_channel,
  output logic [31:0]   status_backlog,
  output logic [11:0]   status_credit
);

  // ---------------------------------------------------------------------------
  // Nets between the units
  // ---------------------------------------------------------------------------
  logic         state_init_done;
  logic         shaper_init_done;
  logic         init_done;

  logic [31:0]  credit_one;
  logic [31:0]  credit_two;
  logic [2:0]   inflight [CHANNELS];
  logic [2:0]   inflight_total;
  logic [31:0]  token_one;
  logic [31:0]  token_two;
  logic [31:0]  channel_stall;
  logic [127:0] class_token_ok;
  logic [31:0]  class_one;
  logic [31:0]  class_two;
  logic [127:0] class_ready;
  logic [3:0]   grant_free;

  logic         pick_valid;
  logic [4:0]   pick_channel;
  logic         p1_valid;
  logic [4:0]   p1_channel;
  logic         p1_probe;
  logic [8:0]   p1_probe_queue;

  logic         probe_valid;
  logic [8:0]   probe_queue;
  logic         probe_take;

  logic         state_read;
  logic [6:0]   state_read_row;
  logic [63:0]  state_word [4];

  logic         p2_valid;
  logic         p2_pick;
  logic         p2_probe;
  logic [6:0]   p2_class;
  logic [1:0]   p2_probe_index;
  logic         p2_void;

  logic         cache_read;
  logic [1:0]   cache_bank;
  logic [7:0]   cache_row;

  logic               p4_valid;
  logic               p4_pick;
  logic               p4_probe;
  logic               p4_grant;
  logic [6:0]         p4_class;
  logic [1:0]         p4_index;
  logic [15:0]        p4_grant_index;
  logic [1:0]         p4_slot;
  logic               p4_alone;
  logic               p5_alone;
  logic [3:0]         p4_deficit_write;
  logic signed [16:0] p4_deficit [4];

  logic [63:0]  descriptor;

  logic         tail_valid;
  logic [1:0]   tail_bank;
  logic [8:0]   tail_queue;
  logic [15:0]  tail_value;
  logic [3:0]   tail_room;

  logic [511:0] available;
  logic [511:0] dropped;
  logic [511:0] probe_wanted;
  logic [8:0]   check_queue;
  logic [3:0]   check_count;
  logic [7:0]   evaluate_lines;
  logic [15:0]  evaluate_count;
  logic [3:0]   evaluate_dropped;
  logic [3:0]   evaluate_slow;
  logic         commit_older;
  logic [15:0]  p4_tail_ahead;
  logic [5:0]   p4_fetch_ahead;
  logic [1:0]   p4_lines;
  logic [3:0]   p4_count;
  logic         p4_empty;
  logic         p4_dropped;
  logic         p4_slow;
  logic         evaluate_slower;
  logic         p3_slower;
  logic         p4_slower;
  logic         slow_valid;
  logic [8:0]   slow_queue;
  logic         slow_again;
  logic         tight_valid;

  logic         commit_valid;
  logic [8:0]   commit_queue;
  logic [1:0]   commit_lines;
  logic         commit_pending;
  logic         commit_restart;
  logic [14:0]  commit_fetch;

  logic         install_valid;
  logic [8:0]   install_queue;
  logic [2:0]   install_count;
  logic         free_valid;
  logic [8:0]   free_queue;
  logic         drop_valid;
  logic [8:0]   drop_queue;

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic         write_done;

  assign init_done        = state_init_done && shaper_init_done;
  assign status_init_done = init_done;

  // ===========================================================================
  // P0: channel pick or probe slot
  // ===========================================================================
  logic pick_enable;

  assign probe_take  = probe_valid && init_done;
  assign pick_enable = cfg_enable && init_done && !probe_take && ({1'b0, grant_free} > {2'b00, inflight_total});

  for (genvar k = 0; k < CLASSES; k++) begin : g_ready
    assign class_ready[k] = (|available[4*k +: 4]) && class_token_ok[k];
  end

  sch_channel_arbiter u_channel_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (pick_enable),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .token_one    (token_one),
    .token_two    (token_two),
    .class_one    (class_one),
    .class_two    (class_two),
    .pick_valid   (pick_valid),
    .pick_channel (pick_channel),
    .slot_valid   (p1_valid),
    .slot_channel (p1_channel)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_probe <= 1'b0;
    end else begin
      p1_probe <= probe_take;
    end
    p1_probe_queue <= probe_queue;
  end

  // ===========================================================================
  // P1: class pick, state-bank read
  // ===========================================================================
  logic       retire_class_valid;
  logic       p5_valid;
  logic       p5_pick;
  logic       p5_grant;
  logic       p5_void;
  logic [6:0] p5_class;
  logic [1:0] p5_index;
  logic [15:0] p5_length;
  logic signed [16:0] p2_class_deficit;
  logic signed [16:0] p3_class_deficit;
  logic signed [16:0] p4_class_deficit;
  logic signed [16:0] p5_class_deficit;
  logic               p2_class_alone;
  logic               p3_class_alone;
  logic               p4_class_alone;
  logic               p5_class_alone;

  sch_class_stage u_class_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_class_quantum (cfg_class_quantum),
    .class_ready       (class_ready),
    .class_one         (class_one),
    .class_two         (class_two),
    .slot_valid        (p1_valid),
    .slot_channel      (p1_channel),
    .probe_valid       (p1_probe),
    .probe_queue       (p1_probe_queue),
    .read_valid        (state_read),
    .read_row          (state_read_row),
    .p2_valid          (p2_valid),
    .p2_pick           (p2_pick),
    .p2_probe          (p2_probe),
    .p2_class          (p2_class),
    .p2_probe_index    (p2_probe_index),
    .p2_void           (p2_void),
    .p2_deficit        (p2_class_deficit),
    .p2_alone          (p2_class_alone),
    .retire_valid      (retire_class_valid),
    .retire_class      (p5_class),
    .retire_grant      (p5_grant),
    .retire_length     (p5_length),
    .retire_deficit    (p5_class_deficit),
    .retire_alone      (p5_class_alone)
  );

  always_ff @(posedge clk) begin
    p3_class_deficit <= p2_class_deficit;
    p4_class_deficit <= p3_class_deficit;
    p5_class_deficit <= p4_class_deficit;
    p3_class_alone   <= p2_class_alone;
    p4_class_alone   <= p3_class_alone;
    p5_class_alone   <= p4_class_alone;
    p3_slower        <= evaluate_slower;
    p4_slower        <= p3_slower;
  end

  // ===========================================================================
  // P2: state words; P3: queue pick, head-cache read
  // ===========================================================================
  logic [3:0]  update_valid;
  logic [63:0] update_data [4];
  logic [63:0] update_mask [4];

  sch_queue_state u_queue_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_done    (state_init_done),
    .read_valid   (state_read),
    .read_row     (state_read_row),
    .read_word    (state_word),
    .update_valid (update_valid),
    .update_row   (p5_class),
    .update_data  (update_data),
    .update_mask  (update_mask),
    .tail_valid   (tail_valid),
    .tail_bank    (tail_bank),
    .tail_row     (tail_queue[8:2]),
    .tail_value   (tail_value),
    .tail_room    (tail_room)
  );

  sch_queue_stage u_queue_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_queue_quantum (cfg_queue_quantum),
    .p2_valid          (p2_valid),
    .p2_pick           (p2_pick),
    .p2_probe          (p2_probe),
    .p2_class          (p2_class),
    .p2_probe_index    (p2_probe_index),
    .p2_void           (p2_void),
    .bank_word         (state_word),
    .p2_available      (available[4*p2_class +: 4]),
    .p2_lines          (evaluate_lines),
    .p2_count          (evaluate_count),
    .p2_dropped        (evaluate_dropped),
    .p2_slow           (evaluate_slow),
    .cache_read        (cache_read),
    .cache_bank        (cache_bank),
    .cache_row         (cache_row),
    .p4_valid          (p4_valid),
    .p4_pick           (p4_pick),
    .p4_probe          (p4_probe),
    .p4_grant          (p4_grant),
    .p4_class          (p4_class),
    .p4_index          (p4_index),
    .p4_grant_index    (p4_grant_index),
    .p4_slot           (p4_slot),
    .p4_tail_ahead     (p4_tail_ahead),
    .p4_fetch_ahead    (p4_fetch_ahead),
    .p4_lines          (p4_lines),
    .p4_count          (p4_count),
    .p4_empty          (p4_empty),
    .p4_dropped        (p4_dropped),
    .p4_slow           (p4_slow),
    .p4_alone          (p4_alone),
    .p4_deficit_write  (p4_deficit_write),
    .p4_deficit        (p4_deficit)
  );

  // ===========================================================================
  // P4: descriptor read, refill evaluation
  // ===========================================================================
  sch_head_cache u_head_cache (
    .clk         (clk),
    .read_valid  (cache_read),
    .read_bank   (cache_bank),
    .read_row    (cache_row),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_done  (write_done),
    .slot        (p4_slot),
    .descriptor  (descriptor)
  );

  // stall flags for the row-buffer give-up
  assign channel_stall = ~(credit_one & token_one);

  sch_fetch #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .cfg_ring_base    (cfg_ring_base),
    .cfg_ring_log2    (cfg_ring_log2),
    .probe_wanted     (probe_wanted),
    .probe_valid      (probe_valid),
    .probe_queue      (probe_queue),
    .probe_take       (probe_take),
    .p4_valid         (p4_valid),
    .p4_grant         (p4_grant),
    .p4_probe         (p4_probe),
    .p4_queue         ({p4_class, p4_index}),
    .p4_grant_index   (p4_grant_index),
    .p4_tail_ahead    (p4_tail_ahead),
    .p4_fetch_ahead   (p4_fetch_ahead),
    .p4_lines         (p4_lines),
    .p4_count         (p4_count),
    .p4_empty         (p4_empty),
    .p4_dropped       (p4_dropped),
    .p4_slow          (p4_slow),
    .p4_slower        (p4_slower),
    .commit_older     (commit_older),
    .commit_valid     (commit_valid),
    .commit_queue     (commit_queue),
    .commit_lines     (commit_lines),
    .commit_pending   (commit_pending),
    .commit_restart   (commit_restart),
    .commit_fetch     (commit_fetch),
    .dropped          (dropped),
    .check_queue      (check_queue),
    .check_count      (check_count),
    .install_valid    (install_valid),
    .install_queue    (install_queue),
    .install_count    (install_count),
    .free_valid       (free_valid),
    .free_queue       (free_queue),
    .drop_valid       (drop_valid),
    .drop_queue       (drop_queue),
    .slow_valid       (slow_valid),
    .slow_queue       (slow_queue),
    .slow_again       (slow_again),
    .tight_valid      (tight_valid),
    .channel_stall    (channel_stall),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_done       (write_done),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_data   (fetch_req_data),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_ready  (fetch_rsp_ready),
    .fetch_rsp_data   (fetch_rsp_data),
    .mem_link_up      (mem_link_up)
  );

  // ---------------------------------------------------------------------------
  // Notifications that reach a class row after its words were read keep the
  // refill pending
  // ---------------------------------------------------------------------------
  logic       tail_push;
  logic [6:0] tail_row;
  logic       p3_dirty;
  logic       p4_dirty;
  logic       p5_dirty;
  logic [6:0] p3_row;

  assign tail_push = tail_valid;
  assign tail_row  = tail_queue[8:2];

  always_ff @(posedge clk) begin
    p3_row   <= p2_class;
    p3_dirty <= tail_push && (tail_row == p2_class);
    p4_dirty <= p3_dirty || (tail_push && (tail_row == p3_row));
    p5_dirty <= p4_dirty || (tail_push && (tail_row == p4_class));
  end

  // ===========================================================================
  // P5: write-back
  // ===========================================================================
  // a slot voided at P1 holds no class
  logic p3_void_class;
  logic p4_void_class;

  always_ff @(posedge clk) begin
    p3_void_class <= p2_void;
    p4_void_class <= p3_void_class;
  end

  logic [15:0]        p5_grant_index;
  logic [3:0]         p5_deficit_write;
  logic signed [16:0] p5_deficit [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_pick  <= 1'b0;
      p5_grant <= 1'b0;
      p5_void  <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_pick  <= p4_pick;
      p5_grant <= p4_grant;
      p5_void  <= p4_pick && p4_void_class;
    end
    p5_class         <= p4_class;
    p5_index         <= p4_index;
    p5_grant_index   <= p4_grant_index;
    p5_deficit_write <= p4_deficit_write;
    p5_alone         <= p4_alone;
    p5_deficit       <= p4_deficit;
  end

  assign p5_length          = descriptor[15:0];
  assign retire_class_valid = p5_valid && !p5_void;

  // state words: grant index and deficit of the served queue, deficits of the
  // queues passed over, fetch index of the evaluated queue
  for (genvar b = 0; b < 4; b++) begin : g_update
    logic [1:0]         index;
    logic               served;
    logic               fetched;
    state_word_t        data;

    assign index   = 2'(b) - p5_class[1:0] - p5_class[3:2];
    assign served  = p5_grant && (p5_index == index);
    assign fetched = commit_valid && (p5_index == index);

    assign data.tail    = '0;
    assign data.grant   = p5_grant_index + 16'd1;
    assign data.fetch   = commit_fetch;
    assign data.deficit = !served  ? p5_deficit[index] :
                          p5_alone ? 17'sd0 : p5_deficit[index] - 17'(signed'({1'b0, p5_length}));

    assign update_valid[b] = p5_valid && (p5_deficit_write[index] || fetched);
    assign update_data[b]  = data;
    assign update_mask[b]  = (served ? MASK_GRANT : 64'd0) |
                             (p5_deficit_write[index] ? MASK_DEFICIT : 64'd0) |
                             (fetched ? MASK_FETCH : 64'd0);
  end

  // ---------------------------------------------------------------------------
  // Grant output
  // ---------------------------------------------------------------------------
  sch_grant_output u_grant_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (p5_grant),
    .push_data ({p5_grant_index, p5_class, p5_index, descriptor}),
    .free      (grant_free),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_data  (gnt_data)
  );

  // ===========================================================================
  // Credits, shaping, notifications and flags
  // ===========================================================================
  // A grant leaving the port is registered before it is taken off the
  // credit and backlog counters.
  logic        sent_valid;
  logic [4:0]  sent_channel;
  logic [15:0] sent_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= gnt_valid && gnt_ready;
    end
    sent_channel <= gnt_data[72:68];
    sent_length  <= gnt_data[15:0];
  end

  sch_credits u_credits (
    .clk            (clk),
    .rst_n          (rst_n),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .crd_channel    (crd_channel),
    .crd_count      (crd_count),
    .pick_valid     (pick_valid),
    .pick_channel   (pick_channel),
    .retire_valid   (p5_valid && p5_pick),
    .retire_channel (p5_class[6:2]),
    .retire_grant   (p5_grant),
    .sent_valid     (sent_valid),
    .sent_channel   (sent_channel),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .inflight       (inflight),
    .inflight_total (inflight_total),
    .status_channel (status_channel),
    .status_credit  (status_credit)
  );

  sch_shaper u_shaper (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_channel_rate  (cfg_channel_rate),
    .cfg_channel_burst (cfg_channel_burst),
    .cfg_class_burst   (cfg_class_burst),
    .inflight          (inflight),
    .debit_valid       (p5_grant),
    .debit_class       (p5_class),
    .debit_length      (p5_length),
    .class_rate_req    (class_rate_req),
    .class_rate_write  (class_rate_write),
    .class_rate_index  (class_rate_index),
    .class_rate_wdata  (class_rate_wdata),
    .class_rate_ack    (class_rate_ack),
    .class_rate_rdata  (class_rate_rdata),
    .init_done         (shaper_init_done),
    .token_one         (token_one),
    .token_two         (token_two),
    .class_token_ok    (class_token_ok)
  );

  sch_enqueue u_enqueue (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_data         (enq_data),
    .tail_valid       (tail_valid),
    .tail_bank        (tail_bank),
    .tail_queue       (tail_queue),
    .tail_value       (tail_value),
    .tail_room        (tail_room),
    .grant_valid      (p5_grant),
    .grant_queue      ({p5_class, p5_index}),
    .sent_valid       (sent_valid),
    .sent_channel     (sent_channel),
    .sent_length      (sent_length),
    .install_valid    (install_valid),
    .install_queue    (install_queue),
    .install_count    (install_count),
    .commit_valid     (commit_valid),
    .commit_queue     (commit_queue),
    .commit_lines     (commit_lines),
    .commit_pending   (commit_pending || p5_dirty),
    .commit_restart   (commit_restart),
    .free_valid       (free_valid),
    .free_queue       (free_queue),
    .drop_valid       (drop_valid),
    .drop_queue       (drop_queue),
    .slow_valid       (slow_valid),
    .slow_queue       (slow_queue),
    .slow_again       (slow_again),
    .tight_valid      (tight_valid),
    .check_queue      (check_queue),
    .check_count      (check_count),
    .evaluate_class   (p2_class),
    .evaluate_lines   (evaluate_lines),
    .evaluate_count   (evaluate_count),
    .evaluate_dropped (evaluate_dropped),
    .evaluate_slow    (evaluate_slow),
    .evaluate_slower  (evaluate_slower),
    .commit_older     (commit_older),
    .available        (available),
    .dropped          (dropped),
    .probe_wanted     (probe_wanted),
    .status_channel   (status_channel),
    .status_backlog   (status_backlog)
  );

endmodule
