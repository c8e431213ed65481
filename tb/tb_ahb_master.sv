// ===========================================================================
// tb_ahb_master.sv: AHB-Lite single-transfer master
// ===========================================================================

`timescale 1ns/1ps

module tb_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // Inputs change after the edge, clear of the design's gated clocks
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  int  timeout_cycles;
  bit  in_data_phase;
  int  errors;
  int  last_waits;

  // Cleared for a master outside the fab reset, which keeps driving and
  // waiting through rst_fab_n instead of abandoning its transfer
  bit  follow_reset;

  initial begin
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = IDLE;
    hwrite         = 1'b0;
    hsize          = 3'b010;
    hwdata         = '0;
    timeout_cycles = 4000;
    in_data_phase  = 1'b0;
    errors         = 0;
    last_waits     = 0;
    follow_reset   = 1'b1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL ahb master at %0t: %s", $realtime, message);
    $error("ahb master: %s", message);
  endfunction

  // One transfer. select low or trans IDLE give an address phase that the
  // slave must ignore; the call then returns after one data-phase cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, input bit select, input logic [1:0] trans,
                          output logic [31:0] rdata, output int status);
    bit first_error;
    int waits;

    @(posedge clk);
    hsel   <= #(DRIVE_DELAY) select;
    haddr  <= #(DRIVE_DELAY) address;
    htrans <= #(DRIVE_DELAY) trans;
    hwrite <= #(DRIVE_DELAY) write;
    hsize  <= #(DRIVE_DELAY) size;

    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (!rst_n && follow_reset) begin
        hsel   <= #(DRIVE_DELAY) 1'b0;
        htrans <= #(DRIVE_DELAY) IDLE;
        status = ABORTED;
        rdata  = '0;
        return;
      end
      if (waits > timeout_cycles) begin
        fail($sformatf("address phase to %h never taken", address));
        status = TIMEOUT;
        return;
      end
    end while (hready !== 1'b1);

    hsel          <= #(DRIVE_DELAY) 1'b0;
    htrans        <= #(DRIVE_DELAY) IDLE;
    hwdata        <= #(DRIVE_DELAY) write ? wdata : 32'hDEAD_BEEF;
    in_data_phase  = 1'b1;
    first_error    = 1'b0;
    waits          = 0;

    forever begin
      @(posedge clk);
      if (!rst_n && follow_reset) begin
        in_data_phase = 1'b0;
        status        = ABORTED;
        rdata         = '0;
        return;
      end
      if (hreadyout === 1'b1) begin
        rdata         = hrdata;
        in_data_phase = 1'b0;
        last_waits    = waits;
        if (hresp === 1'b1) begin
          if (!first_error) fail($sformatf("ERROR to %h ended without its first cycle", address));
          status = ERROR;
        end else begin
          if (first_error) fail($sformatf("ERROR to %h dropped in its second cycle", address));
          status = OKAY;
        end
        return;
      end
      if (hreadyout !== 1'b0) fail($sformatf("hreadyout unknown during the transfer to %h", address));
      if (hresp === 1'b1) first_error = 1'b1;
      else if (first_error) fail($sformatf("ERROR to %h withdrawn while waiting", address));
      waits++;
      if (waits > timeout_cycles) begin
        fail($sformatf("transfer to %h never ended", address));
        in_data_phase = 1'b0;
        status        = TIMEOUT;
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Requests from the bench, served one at a time
  // -------------------------------------------------------------------------

  bit          busy;
  bit          request;
  bit          done;
  bit          request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  bit          request_select;
  logic [1:0]  request_trans;
  logic [31:0] result_data;
  int          result_status;

  initial begin
    busy    = 1'b0;
    request = 1'b0;
    done    = 1'b0;
    forever begin
      wait (request);
      request = 1'b0;
      transfer(request_write, request_address, request_size, request_wdata, request_select, request_trans,
               result_data, result_status);
      done = 1'b1;
    end
  end

  task automatic call(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                      input bit select, input logic [1:0] trans, output logic [31:0] rdata, output int status);
    while (busy) @(posedge clk);
    busy            = 1'b1;
    request_write   = write;
    request_address = address;
    request_size    = size;
    request_wdata   = wdata;
    request_select  = select;
    request_trans   = trans;
    done            = 1'b0;
    request         = 1'b1;
    wait (done);
    rdata  = result_data;
    status = result_status;
    busy   = 1'b0;
  endtask

  // A refused address phase (byte size) left on the bus, for the clock checks of test mode
  task automatic hold_refused(input bit on);
    hsel   = on;
    haddr  = '0;
    htrans = on ? NONSEQ : IDLE;
    hwrite = 1'b0;
    hsize  = on ? 3'b000 : 3'b010;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int status);
    call(1'b0, address, 3'b010, '0, 1'b1, NONSEQ, data, status);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    call(1'b1, address, 3'b010, data, 1'b1, NONSEQ, unused, status);
  endtask

endmodule
