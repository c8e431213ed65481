// ===========================================================================
// sch_head_cache.sv: four head-cache banks, grant reads and row writes
// ===========================================================================

module sch_head_cache (
  input  logic         clk,

  // P3 read
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,

  // row write, taken when P3 does not read that bank
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         write_done,

  // P4 slot, P4/P5 register
  input  logic [1:0]   slot,
  output logic [63:0]  descriptor
);

  logic [255:0] bank_read_data [4];
  logic [1:0]   p4_bank;

  assign write_done = write_valid && !(read_valid && (read_bank == write_bank));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = read_valid && (read_bank == 2'(b));
    assign write_here = write_done && (write_bank == 2'(b));
    assign address    = read_here ? read_row : write_row;

    sch_sram_256x256 u_cache_bank (
      .clk        (clk),
      .enable     (read_here || write_here),
      .write      (write_here),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // P4: descriptor select
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    p4_bank    <= read_bank;
    descriptor <= bank_read_data[p4_bank][64*slot +: 64];
  end

endmodule
