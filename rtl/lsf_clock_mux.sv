// ============================================================================
// lsf_clock_mux.sv : core or scan clock selection
// ============================================================================

module lsf_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : clk;

endmodule
