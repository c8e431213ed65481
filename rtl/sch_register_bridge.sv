// ===========================================================================
// sch_register_bridge.sv: register access crossing, clk_fab to clk_core
// ===========================================================================

module sch_register_bridge (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_abort,
  output logic [31:0] access_rdata,
  output logic        core_up,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  // Four-phase request and acknowledge. The payload is steady from before the request rises until the
  // acknowledge is seen, and the read data from the acknowledge until the request falls.

  logic        pending;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_at_fab;
  logic        fab_write;
  logic [9:0]  fab_address;
  logic [31:0] fab_wdata;
  logic [31:0] core_rdata;

  sch_sync u_core_up_sync (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  sch_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_at_fab)
  );

  assign access_done  = request & acknowledge_at_fab;
  assign access_abort = pending & ~core_up;
  assign access_rdata = core_rdata;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (access_start) begin
        pending <= 1'b1;
      end else if (access_done || access_abort) begin
        pending <= 1'b0;
      end
      if (access_done || access_abort) begin
        request <= 1'b0;
      end else if (pending && !acknowledge_at_fab) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (access_start) begin
      fab_write   <= access_write;
      fab_address <= access_address;
      fab_wdata   <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // After a core reset a request is served only once it has been seen low, so an access that the fabric
  // side refuses for the reset never takes effect. A request that falls while its access is still busy
  // was dropped by a fabric reset, so that access finishes without an acknowledge. An acknowledge raised
  // for it would complete the next access with stale data and leave the next request unserved.

  logic request_at_core;
  logic armed;
  logic busy;
  logic abandoned;

  sch_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      if (!request_at_core) begin
        armed <= 1'b1;
      end
      if (request_at_core && armed && !busy && !acknowledge) begin
        busy        <= 1'b1;
        reg_request <= 1'b1;
      end
      if (busy && !request_at_core) begin
        abandoned <= 1'b1;
      end
      if (reg_done) begin
        busy        <= 1'b0;
        abandoned   <= 1'b0;
        acknowledge <= request_at_core && !abandoned;
      end else if (acknowledge && !request_at_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_at_core && armed && !busy && !acknowledge) begin
      reg_write   <= fab_write;
      reg_address <= fab_address;
      reg_wdata   <= fab_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_done) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
