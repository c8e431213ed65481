// ===========================================================================
// sch_registers.sv: configuration and status registers
// ===========================================================================

module sch_registers (
  input  logic         clk,
  input  logic         rst_n,

  // Accesses from the bridge, steady until done
  input  logic         request,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic [31:0]  rdata,

  // Configuration
  output logic         cfg_enable,
  output logic [63:6]  cfg_ring_base,
  output logic [3:0]   cfg_ring_log2,
  output logic [63:0]  cfg_class_quantum,
  output logic [63:0]  cfg_queue_quantum,
  output logic [19:0]  cfg_channel_burst,
  output logic [19:0]  cfg_class_burst,
  output logic [511:0] cfg_channel_rate,

  // Class rates in the shaper
  output logic         class_rate_req,
  output logic         class_rate_write,
  output logic [6:0]   class_rate_index,
  output logic [15:0]  class_rate_wdata,
  input  logic         class_rate_ack,
  input  logic [15:0]  class_rate_rdata,

  // Status
  input  logic         status_init_done,
  output logic [4:0]   status_channel,
  input  logic [31:0]  status_backlog,
  input  logic [11:0]  status_credit
);

  // ---------------------------------------------------------------------------
  // Map, in 32-bit words
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE         = 32'h4353_4801;
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CONTROL     = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_BASE_LOW    = 10'h004;
  localparam logic [9:0]  WORD_BASE_HIGH   = 10'h005;
  localparam logic [9:0]  WORD_RING_LOG2   = 10'h006;
  localparam logic [9:0]  WORD_CHAN_BURST  = 10'h010;
  localparam logic [9:0]  WORD_CLASS_BURST = 10'h011;

  logic is_class_quantum;
  logic is_queue_quantum;
  logic is_channel_rate;
  logic is_backlog;
  logic is_credit;
  logic is_class_rate;

  assign is_class_quantum = address[9:2] == 8'h02;
  assign is_queue_quantum = address[9:2] == 8'h03;
  assign is_channel_rate  = address[9:5] == 5'h01;
  assign is_backlog       = address[9:5] == 5'h02;
  assign is_credit        = address[9:5] == 5'h03;
  assign is_class_rate    = address[9:7] == 3'h1;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  logic [3:0] ring_log2_written;

  // Ring sizes outside 8 to 32,768 entries are taken as the nearest one
  always_comb begin
    ring_log2_written = wdata[3:0];
    if (wdata[3:0] < 4'd3) begin
      ring_log2_written = 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable        <= 1'b0;
      cfg_ring_base     <= '0;
      cfg_ring_log2     <= 4'd3;
      cfg_class_quantum <= {4{16'h0200}};
      cfg_queue_quantum <= {4{16'h0200}};
      cfg_channel_burst <= 20'h02000;
      cfg_class_burst   <= 20'h02000;
      cfg_channel_rate  <= '0;
    end else if (request && write) begin
      if (address == WORD_CONTROL) begin
        cfg_enable <= wdata[0];
      end
      if (address == WORD_BASE_LOW) begin
        cfg_ring_base[31:6] <= wdata[31:6];
      end
      if (address == WORD_BASE_HIGH) begin
        cfg_ring_base[63:32] <= wdata;
      end
      if (address == WORD_RING_LOG2) begin
        cfg_ring_log2 <= ring_log2_written;
      end
      // Each slot is written under its own compare with a constant base. A
      // computed base can come out of a written netlist as a part-select with
      // a negative base, which some simulators read as base 0.
      for (int slot = 0; slot < 4; slot++) begin
        if (is_class_quantum && address[1:0] == 2'(slot)) begin
          cfg_class_quantum[16*slot +: 16] <= wdata[15:0];
        end
        if (is_queue_quantum && address[1:0] == 2'(slot)) begin
          cfg_queue_quantum[16*slot +: 16] <= wdata[15:0];
        end
      end
      if (address == WORD_CHAN_BURST) begin
        cfg_channel_burst <= wdata[19:0];
      end
      if (address == WORD_CLASS_BURST) begin
        cfg_class_burst <= wdata[19:0];
      end
      for (int channel = 0; channel < 32; channel++) begin
        if (is_channel_rate && address[4:0] == 5'(channel)) begin
          cfg_channel_rate[16*channel +: 16] <= wdata[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads of registers held here
  // ---------------------------------------------------------------------------

  logic [31:0] local_read;

  always_comb begin
    local_read = '0;
    case (address)
      WORD_ID:          local_read = ID_VALUE;
      WORD_CONTROL:     local_read = {31'b0, cfg_enable};
      WORD_STATUS:      local_read = {31'b0, status_init_done};
      WORD_BASE_LOW:    local_read = {cfg_ring_base[31:6], 6'b0};
      WORD_BASE_HIGH:   local_read = cfg_ring_base[63:32];
      WORD_RING_LOG2:   local_read = {28'b0, cfg_ring_log2};
      WORD_CHAN_BURST:  local_read = {12'b0, cfg_channel_burst};
      WORD_CLASS_BURST: local_read = {12'b0, cfg_class_burst};
      default:          local_read = '0;
    endcase
    if (is_class_quantum) begin
      local_read = {16'b0, cfg_class_quantum[16*address[1:0] +: 16]};
    end
    if (is_queue_quantum) begin
      local_read = {16'b0, cfg_queue_quantum[16*address[1:0] +: 16]};
    end
    if (is_channel_rate) begin
      local_read = {16'b0, cfg_channel_rate[16*address[4:0] +: 16]};
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Backlog and credit come back one cycle after the channel is presented. Class rates are reached
  // through the shaper, which answers within a bucket walk.

  typedef enum logic [1:0] {
    IDLE,
    STATUS_READ,
    CLASS_RATE
  } state_t;

  state_t state;

  assign status_channel   = address[4:0];
  assign class_rate_write = write;
  assign class_rate_index = address[6:0];
  assign class_rate_wdata = wdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      done           <= 1'b0;
      class_rate_req <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATUS_READ: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        CLASS_RATE: begin
          if (class_rate_ack) begin
            state          <= IDLE;
            done           <= 1'b1;
            class_rate_req <= 1'b0;
          end
        end
        default: begin
          if (request && (is_backlog || is_credit)) begin
            state <= STATUS_READ;
          end else if (request && is_class_rate) begin
            state          <= CLASS_RATE;
            class_rate_req <= 1'b1;
          end else if (request) begin
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Read data is loaded for writes too, since an AHB write ignores it
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      rdata <= local_read;
    end else if (state == STATUS_READ && is_backlog) begin
      rdata <= status_backlog;
    end else if (state == STATUS_READ) begin
      rdata <= {20'b0, status_credit};
    end else if (state == CLASS_RATE && class_rate_ack) begin
      rdata <= {16'b0, class_rate_rdata};
    end
  end

endmodule
