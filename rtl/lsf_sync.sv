// ============================================================================
// lsf_sync.sv : two-flop synchronizer
// ============================================================================

module lsf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The first stage may go metastable, so nothing but the second stage reads it.
  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
