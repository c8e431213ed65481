// ===========================================================================
// sch_ahb_slave.sv: AHB-Lite slave for the register block
// ===========================================================================

module sch_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Register bridge
  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_abort,
  input  logic [31:0] access_rdata,
  input  logic        core_up
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t     state;
  logic       started;
  logic       transfer;
  logic       decoding;
  logic       mapped;
  logic       refused;
  logic [9:0] word;

  // Register map decode
  assign word = haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    if (word <= 10'd2) begin
      mapped = 1'b1;
    end
    if (word >= 10'd4 && word <= 10'd6) begin
      mapped = 1'b1;
    end
    if (word >= 10'd8 && word <= 10'd17) begin
      mapped = 1'b1;
    end
    if (word >= 10'd32 && word <= 10'd255) begin
      mapped = 1'b1;
    end
  end

  // Address phase
  assign transfer = hsel & htrans[1] & hready;
  assign refused  = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || !core_up;

  // While the port is held for rst_fab_n, the state taken at the last edge is dropped and each edge
  // decodes afresh. The state taken at the edge where the hold ends is kept, so a transfer sampled at
  // the first edge after the pin rises is served. It starts on the bridge once rst_n has released it.
  assign decoding = held || state == IDLE || state == ERROR_SECOND;

  always_ff @(posedge clk) begin
    if (decoding) begin
      started <= 1'b0;
      if (transfer && refused) begin
        state <= ERROR_FIRST;
      end else if (transfer) begin
        state <= ACCESS;
      end else begin
        state <= IDLE;
      end
    end else if (state == ACCESS) begin
      if (rst_n) begin
        started <= 1'b1;
      end
      if (access_done) begin
        state <= IDLE;
      end else if (access_abort) begin
        state <= ERROR_FIRST;
      end
    end else begin
      state <= ERROR_SECOND;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && decoding) begin
      access_write   <= hwrite;
      access_address <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (state == ACCESS && access_done) begin
      hrdata <= access_rdata;
    end
  end

  // Data phase: write data is held by the master until the transfer ends
  assign access_start = state == ACCESS && !started;
  assign access_wdata = hwdata;

  assign hreadyout = state == IDLE || state == ERROR_SECOND;
  assign hresp     = state == ERROR_FIRST || state == ERROR_SECOND;

endmodule
