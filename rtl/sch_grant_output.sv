// ===========================================================================
// sch_grant_output.sv: grant skid FIFO and grant port
// ===========================================================================

module sch_grant_output
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [88:0] push_data,
  output logic [3:0]  free,

  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [95:0] gnt_data
);

  logic [88:0] storage [GRANT_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  stored;
  logic        take;
  logic        load;
  logic [6:0]  sequence_number;

  // ---------------------------------------------------------------------------
  // Storage ring behind an output register
  // ---------------------------------------------------------------------------
  assign take = gnt_valid && gnt_ready;
  assign load = (!gnt_valid || take) && (stored != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + (push ? 4'd1 : 4'd0) - (load ? 4'd1 : 4'd0);
    end
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // output register and sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid       <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (load) begin
        gnt_valid <= 1'b1;
      end else if (take) begin
        gnt_valid <= 1'b0;
      end
      if (load) begin
        sequence_number <= sequence_number + 7'd1;
      end
    end
    if (load) begin
      gnt_data <= {sequence_number, storage[read_pointer]};
    end
  end

  // free entries of the ring; the output register is extra
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 4'(GRANT_DEPTH);
    end else begin
      free <= 4'(GRANT_DEPTH) - (stored + (push ? 4'd1 : 4'd0) - (load ? 4'd1 : 4'd0));
    end
  end

endmodule
