// ===========================================================================
// reset_xcheck_tb.sv: no unknown control output after reset
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         clk_core = 1'b0;
  logic         clk_mem  = 1'b0;
  logic         clk_fab  = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n;
  logic         rst_mem_n;
  logic         rst_fab_n;
  logic [15:0]  scan_out;
  logic [575:0] pt_out;
  logic         enq_ready;
  logic         gnt_valid;
  logic [95:0]  gnt_data;
  logic         crd_ready;
  logic         cxl_req_valid;
  logic [127:0] cxl_req_data;
  logic         cxl_rsp_ready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  always #0.5555 clk_core = ~clk_core;
  always #0.5    clk_mem  = ~clk_mem;
  always #1.25   clk_fab  = ~clk_fab;
  always #5.0    clk_scan = ~clk_scan;

  copperhead_sch dut (
    .clk_core      (clk_core),
    .clk_mem       (clk_mem),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .pt_in         ('0),
    .pt_out        (pt_out),
    .enq_valid     (1'b0),
    .enq_ready     (enq_ready),
    .enq_data      (48'h0),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (1'b1),
    .gnt_data      (gnt_data),
    .crd_valid     (1'b0),
    .crd_ready     (crd_ready),
    .crd_channel   (5'h0),
    .crd_count     (8'h0),
    .cxl_req_valid (cxl_req_valid),
    .cxl_req_ready (1'b1),
    .cxl_req_data  (cxl_req_data),
    .cxl_rsp_valid (1'b0),
    .cxl_rsp_ready (cxl_rsp_ready),
    .cxl_rsp_data  (128'h0),
    .cxl_rsp_tag   (7'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  bit core_checked;
  bit mem_checked;
  bit fab_checked;
  int unknowns;
  int samples;

  initial begin
    core_checked = 1'b0;
    mem_checked  = 1'b0;
    fab_checked  = 1'b0;
    unknowns     = 0;
    samples      = 0;
  end

  task automatic report(input string name, input logic value);
    unknowns++;
    if (unknowns <= 20) $display("XCHECK unknown %s = %b at %0t", name, value, $realtime);
  endtask

  // Each domain is judged from its first reset on.
  always @(posedge clk_core) begin
    if (!rst_core_n) core_checked = 1'b1;
    if (core_checked) begin
      samples++;
      if ($isunknown(enq_ready)) report("enq_ready", enq_ready);
      if ($isunknown(gnt_valid)) report("gnt_valid", gnt_valid);
      if ($isunknown(crd_ready)) report("crd_ready", crd_ready);
    end
  end

  always @(posedge clk_mem) begin
    if (!rst_mem_n) mem_checked = 1'b1;
    if (mem_checked) begin
      if ($isunknown(cxl_req_valid)) report("cxl_req_valid", cxl_req_valid);
      if ($isunknown(cxl_rsp_ready)) report("cxl_rsp_ready", cxl_rsp_ready);
    end
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) fab_checked = 1'b1;
    if (fab_checked) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) report("ahb_hresp", ahb_hresp);
    end
  end

  // =========================================================================
  // Resets: together from power-on, then each alone, then together
  // =========================================================================

  initial begin
    rst_core_n = 1'bx;
    rst_mem_n  = 1'bx;
    rst_fab_n  = 1'bx;
    #3.3;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    rst_fab_n  = 1'b0;
    #60.2;
    rst_fab_n  = 1'b1;
    rst_mem_n  = 1'b1;
    rst_core_n = 1'b1;
    #400.0;

    rst_core_n = 1'b0;
    #40.3;
    rst_core_n = 1'b1;
    #400.0;

    rst_mem_n = 1'b0;
    #40.3;
    rst_mem_n = 1'b1;
    #100.0;

    rst_fab_n = 1'b0;
    #40.3;
    rst_fab_n = 1'b1;
    #100.0;

    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    rst_fab_n  = 1'b0;
    #40.3;
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    rst_fab_n  = 1'b1;
    #400.0;

    if (unknowns != 0 || samples < 1000) begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs", unknowns);
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS: %0d core samples", samples);
    end
    $finish;
  end

endmodule
