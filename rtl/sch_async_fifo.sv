// ===========================================================================
// sch_async_fifo.sv: Gray-pointer FIFO with joint reset handshake
// ===========================================================================

module sch_async_fifo #(
  parameter int WIDTH      = 90,
  parameter int DEPTH_LOG2 = 3
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_up,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_up
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  // Full when the pointers differ in the two top Gray bits alone
  localparam logic [PTR-1:0] FULL_MASK = {2'b11, {(PTR-2){1'b0}}};

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  // A side that was reset raises its request until it sees the other side cleared. A side holds itself
  // cleared, with valid and ready low, while its own request or the other side's request is seen, so
  // either reset empties both sides and neither restarts before the other has emptied.

  logic write_request;
  logic write_held;
  logic write_cleared;
  logic read_request;
  logic read_held;
  logic read_cleared;
  logic read_request_at_write;
  logic read_cleared_at_write;
  logic write_request_at_read;
  logic write_cleared_at_read;

  sch_sync u_read_request_sync (
    .clk (write_clk),
    .d   (read_request),
    .q   (read_request_at_write)
  );

  sch_sync u_read_cleared_sync (
    .clk (write_clk),
    .d   (read_cleared),
    .q   (read_cleared_at_write)
  );

  sch_sync u_write_request_sync (
    .clk (read_clk),
    .d   (write_request),
    .q   (write_request_at_read)
  );

  sch_sync u_write_cleared_sync (
    .clk (read_clk),
    .d   (write_cleared),
    .q   (write_cleared_at_read)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_request <= 1'b1;
      write_held    <= 1'b1;
      write_cleared <= 1'b1;
    end else begin
      write_request <= write_request & ~read_cleared_at_write;
      write_held    <= write_request | read_request_at_write;
      write_cleared <= write_held;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_held    <= 1'b1;
      read_cleared <= 1'b1;
    end else begin
      read_request <= read_request & ~write_cleared_at_read;
      read_held    <= read_request | write_request_at_read;
      read_cleared <= read_held;
    end
  end

  assign write_up = ~write_held;
  assign read_up  = ~read_held;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR-1:0]   write_binary;
  logic [PTR-1:0]   write_gray;
  logic [PTR-1:0]   read_binary;
  logic [PTR-1:0]   read_gray;
  logic             write_push;
  logic             read_load;

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer and full flag
  // ---------------------------------------------------------------------------

  logic [PTR-1:0] read_gray_at_write;
  logic [PTR-1:0] write_binary_next;
  logic [PTR-1:0] write_gray_next;
  logic           write_full;

  for (genvar bit_index = 0; bit_index < PTR; bit_index++) begin : g_read_pointer_sync
    sch_sync u_sync (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_at_write[bit_index])
    );
  end

  assign write_ready       = ~write_held & ~write_full;
  assign write_push        = write_valid & write_ready;
  assign write_binary_next = write_binary + PTR'(write_push);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_held) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_full   <= write_gray_next == (read_gray_at_write ^ FULL_MASK);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and empty flag
  // ---------------------------------------------------------------------------

  logic [PTR-1:0] write_gray_at_read;
  logic [PTR-1:0] read_binary_next;
  logic [PTR-1:0] read_gray_next;
  logic           read_empty;

  for (genvar bit_index = 0; bit_index < PTR; bit_index++) begin : g_write_pointer_sync
    sch_sync u_sync (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_at_read[bit_index])
    );
  end

  assign read_binary_next = read_binary + PTR'(read_load);
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_held) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_empty  <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      read_empty  <= read_gray_next == write_gray_at_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  // Words leave the storage only into this register, whose load follows from the synchronized pointer,
  // so no logic of the read domain sees a word of the write domain directly.

  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  assign read_load = ~read_empty & (~head_valid | read_ready);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_held) begin
      head_valid <= 1'b0;
    end else if (read_load) begin
      head_valid <= 1'b1;
    end else if (read_ready) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      head_data <= storage[read_binary[DEPTH_LOG2-1:0]];
    end
  end

  assign read_valid = head_valid & ~read_held;
  assign read_data  = head_data;

endmodule
