// ============================================================================
// lsf_credit_return.sv : receiver credits, initial and per freed entry
// ============================================================================

module lsf_credit_return #(
  parameter int INITIAL = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic free,
  output logic credit
);

  localparam int CNT_W = $clog2(INITIAL + 1);

  logic [CNT_W-1:0] pending;
  logic             send;

  // Credits wait in pending until the block is ready, then leave one a cycle.
  assign send = ready && (free || pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= CNT_W'(INITIAL);
      credit  <= 1'b0;
    end else begin
      pending <= pending + CNT_W'(free) - CNT_W'(send);
      credit  <= send;
    end
  end

endmodule
