// ============================================================================
// fakeram_256x64.sv : behavioural model of the kit 256 x 64 SRAM
// ============================================================================

// A write overwrites the word and leaves the read data unknown. The read data
// holds while ce_in is low, so the design may use it only after a read.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] storage [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= storage[addr_in];
      end
    end
  end

endmodule
