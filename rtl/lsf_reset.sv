// ============================================================================
// lsf_reset.sv : reset synchronizer and registered distribution
// ============================================================================

module lsf_reset #(
  parameter int ROWS = 4
) (
  input  logic            clk,
  input  logic            rst_n_async,
  output logic            north_rst_n,
  output logic            router_rst_n,
  output logic            east_rst_n,
  output logic [ROWS-1:0] row_rst_n
);

  logic rst_n_sync;

  lsf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // ---------------------------------------------------------------- distribution
  // rst_n must be low for at least 3 cycles of clk. One edge may sample it
  // metastable and the next two then sample it low, so the flops of both
  // levels take at least two reset edges. A bank's rst_n is a row register
  // below, and it reaches the synchronous reset of every bank flop with no
  // register between, so the banks enter and leave reset with the top's
  // logic. Release reaches both 3 edges after rst_n rises, or 4 where the
  // first sample is lost.
  //
  // Each region of the die has its own register, so that no single net spans
  // the die. Row r resets the banks and spine registers of that row. The
  // registers are logically identical, and synthesis merges them unless told
  // to keep them.
  always_ff @(posedge clk) begin
    north_rst_n  <= rst_n_sync;
    router_rst_n <= rst_n_sync;
    east_rst_n   <= rst_n_sync;
    row_rst_n    <= {ROWS{rst_n_sync}};
  end

endmodule
