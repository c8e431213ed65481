// ===========================================================================
// copperhead_sch.sv: Copperhead-SCH egress scheduler top level
// ===========================================================================

module copperhead_sch #(
  parameter int TRACKER_ENTRIES = 64
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         clk_fab,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         rst_fab_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Pass-through
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out,

  // Enqueue
  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [47:0]  enq_data,

  // Grant
  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [95:0]  gnt_data,

  // Credits
  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [4:0]   crd_channel,
  input  logic [7:0]   crd_count,

  // CXL.mem request
  output logic         cxl_req_valid,
  input  logic         cxl_req_ready,
  output logic [127:0] cxl_req_data,

  // CXL.mem response
  input  logic         cxl_rsp_valid,
  output logic         cxl_rsp_ready,
  input  logic [127:0] cxl_rsp_data,
  input  logic [6:0]   cxl_rsp_tag,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic core_clk;
  logic mem_clk;
  logic fab_clk;

  sch_occ u_occ_core (
    .clk_source (clk_core),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_out    (core_clk)
  );

  sch_occ u_occ_mem (
    .clk_source (clk_mem),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_out    (mem_clk)
  );

  sch_test_clock_switch u_fab_clock_switch (
    .clk_source (clk_fab),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .clk_out    (fab_clk)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic mem_rst_n;
  logic fab_rst_n;

  sch_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sch_reset_sync u_reset_mem (
    .clk       (mem_clk),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (mem_rst_n)
  );

  sch_reset_sync u_reset_fab (
    .clk       (fab_clk),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // AHB port hold
  // This flop is reset by the raw rst_fab_n and released at the first clk_fab edge after the pin rises.
  // The AHB port gates and the slave's decode both follow its one output, so the outputs open at an
  // edge. Its metastability at a release close to the edge is harmless: however it settles within that
  // clk_fab period, the ports and the slave see the hold end at the same edge, and while the slave is
  // idle the gates give the same levels either way.
  logic fab_port_held;

  DFFASRHQNx1_ASAP7_75t_R u_fab_port_hold (
    .CLK    (fab_clk),
    .D      (1'b1),
    .RESETN (rst_fab_n),
    .SETN   (1'b1),
    .QN     (fab_port_held)
  );

  // Chains are inserted after placement
  assign scan_out = '0;

  // ===========================================================================
  // Port handshakes
  // ===========================================================================
  // Each valid and ready driven out is forced low by the raw reset, so nothing transfers between the
  // assertion and the first edge of the synchronized reset. Inputs are not gated: the synchronous reset
  // discards whatever the logic took in that interval, and the raw reset reaches no flop but through
  // the asynchronous resets of the synchronizers and the AHB port hold. The AHB outputs are held idle
  // from the assertion of rst_fab_n until the port hold ends, so they change only at clk_fab edges
  // after it.

  logic core_enq_ready;
  logic core_gnt_valid;
  logic core_crd_ready;
  logic port_req_valid;
  logic port_rsp_ready;
  logic slave_hreadyout;
  logic slave_hresp;

  assign enq_ready     = core_enq_ready & rst_core_n;
  assign gnt_valid     = core_gnt_valid & rst_core_n;
  assign crd_ready     = core_crd_ready & rst_core_n;
  assign cxl_req_valid = port_req_valid & rst_mem_n;
  assign cxl_rsp_ready = port_rsp_ready & rst_mem_n;

  // AHB port gates
  // The raw rst_fab_n enters each AHB output at the B pin of its last gate, a kit cell, so that the
  // constraints can bound the path from the pin there: the port's own output delay takes the whole
  // reset budget at the pin.
  logic slave_busy_open;
  logic slave_hresp_open;

  assign slave_busy_open  = ~slave_hreadyout & ~fab_port_held;
  assign slave_hresp_open = slave_hresp & ~fab_port_held;

  NAND2x1_ASAP7_75t_R u_hreadyout_gate (
    .A (slave_busy_open),
    .B (rst_fab_n),
    .Y (ahb_hreadyout)
  );

  AND2x2_ASAP7_75t_R u_hresp_gate (
    .A (slave_hresp_open),
    .B (rst_fab_n),
    .Y (ahb_hresp)
  );

  // ===========================================================================
  // Pass-through
  // ===========================================================================

  sch_pass_through #(
    .WIDTH (576)
  ) u_pass_through (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [89:0]  fetch_req_data;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_ready;
  logic [134:0] fetch_rsp_data;
  logic         mem_link_up;

  logic         cfg_enable;
  logic [63:6]  cfg_ring_base;
  logic [3:0]   cfg_ring_log2;
  logic [63:0]  cfg_class_quantum;
  logic [63:0]  cfg_queue_quantum;
  logic [19:0]  cfg_channel_burst;
  logic [19:0]  cfg_class_burst;
  logic [511:0] cfg_channel_rate;
  logic         class_rate_req;
  logic         class_rate_write;
  logic [6:0]   class_rate_index;
  logic [15:0]  class_rate_wdata;
  logic         class_rate_ack;
  logic [15:0]  class_rate_rdata;
  logic         status_init_done;
  logic [4:0]   status_channel;
  logic [31:0]  status_backlog;
  logic [11:0]  status_credit;

  sch_core #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid),
    .enq_ready         (core_enq_ready),
    .enq_data          (enq_data),
    .gnt_valid         (core_gnt_valid),
    .gnt_ready         (gnt_ready),
    .gnt_data          (gnt_data),
    .crd_valid         (crd_valid),
    .crd_ready         (core_crd_ready),
    .crd_channel       (crd_channel),
    .crd_count         (crd_count),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_data    (fetch_req_data),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_ready   (fetch_rsp_ready),
    .fetch_rsp_data    (fetch_rsp_data),
    .mem_link_up       (mem_link_up),
    .cfg_enable        (cfg_enable),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_ring_log2     (cfg_ring_log2),
    .cfg_class_quantum (cfg_class_quantum),
    .cfg_queue_quantum (cfg_queue_quantum),
    .cfg_channel_burst (cfg_channel_burst),
    .cfg_class_burst   (cfg_class_burst),
    .cfg_channel_rate  (cfg_channel_rate),
    .class_rate_req    (class_rate_req),
    .class_rate_write  (class_rate_write),
    .class_rate_index  (class_rate_index),
    .class_rate_wdata  (class_rate_wdata),
    .class_rate_ack    (class_rate_ack),
    .class_rate_rdata  (class_rate_rdata),
    .status_init_done  (status_init_done),
    .status_channel    (status_channel),
    .status_backlog    (status_backlog),
    .status_credit     (status_credit)
  );

  // ===========================================================================
  // CXL.mem crossing
  // ===========================================================================

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [89:0]  mem_req_data;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [134:0] mem_rsp_data;
  logic         request_core_up;
  logic         request_mem_up;
  logic         response_core_up;
  logic         response_mem_up;

  sch_async_fifo #(
    .WIDTH      (90),
    .DEPTH_LOG2 (3)
  ) u_request_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (fetch_req_valid),
    .write_ready (fetch_req_ready),
    .write_data  (fetch_req_data),
    .write_up    (request_core_up),
    .read_clk    (mem_clk),
    .read_rst_n  (mem_rst_n),
    .read_valid  (mem_req_valid),
    .read_ready  (mem_req_ready),
    .read_data   (mem_req_data),
    .read_up     (request_mem_up)
  );

  sch_async_fifo #(
    .WIDTH      (135),
    .DEPTH_LOG2 (3)
  ) u_response_fifo (
    .write_clk   (mem_clk),
    .write_rst_n (mem_rst_n),
    .write_valid (mem_rsp_valid),
    .write_ready (mem_rsp_ready),
    .write_data  (mem_rsp_data),
    .write_up    (response_mem_up),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (fetch_rsp_valid),
    .read_ready  (fetch_rsp_ready),
    .read_data   (fetch_rsp_data),
    .read_up     (response_core_up)
  );

  assign mem_link_up = request_core_up & response_core_up;

  sch_cxl_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_cxl_port (
    .clk            (mem_clk),
    .rst_n          (mem_rst_n),
    .link_up        (request_mem_up & response_mem_up),
    .request_valid  (mem_req_valid),
    .request_ready  (mem_req_ready),
    .request_data   (mem_req_data),
    .response_valid (mem_rsp_valid),
    .response_ready (mem_rsp_ready),
    .response_data  (mem_rsp_data),
    .cxl_req_valid  (port_req_valid),
    .cxl_req_ready  (cxl_req_ready),
    .cxl_req_data   (cxl_req_data),
    .cxl_rsp_valid  (cxl_rsp_valid),
    .cxl_rsp_ready  (port_rsp_ready),
    .cxl_rsp_data   (cxl_rsp_data),
    .cxl_rsp_tag    (cxl_rsp_tag)
  );

  // ===========================================================================
  // Register access
  // ===========================================================================

  logic        access_start;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_abort;
  logic [31:0] access_rdata;
  logic        core_up_at_fab;
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  sch_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .held           (fab_port_held),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (slave_hreadyout),
    .hresp          (slave_hresp),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .access_rdata   (access_rdata),
    .core_up        (core_up_at_fab)
  );

  sch_register_bridge u_register_bridge (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .access_rdata   (access_rdata),
    .core_up        (core_up_at_fab),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata)
  );

  sch_registers u_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request           (reg_request),
    .write             (reg_write),
    .address           (reg_address),
    .wdata             (reg_wdata),
    .done              (reg_done),
    .rdata             (reg_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_ring_log2     (cfg_ring_log2),
    .cfg_class_quantum (cfg_class_quantum),
    .cfg_queue_quantum (cfg_queue_quantum),
    .cfg_channel_burst (cfg_channel_burst),
    .cfg_class_burst   (cfg_class_burst),
    .cfg_channel_rate  (cfg_channel_rate),
    .class_rate_req    (class_rate_req),
    .class_rate_write  (class_rate_write),
    .class_rate_index  (class_rate_index),
    .class_rate_wdata  (class_rate_wdata),
    .class_rate_ack    (class_rate_ack),
    .class_rate_rdata  (class_rate_rdata),
    .status_init_done  (status_init_done),
    .status_channel    (status_channel),
    .status_backlog    (status_backlog),
    .status_credit     (status_credit)
  );

endmodule
