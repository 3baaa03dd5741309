// ============================================================================
// lsf_clock_gate.sv : integrated clock gate for one macro
// ============================================================================

module lsf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_mode | scan_en),
    .CLK  (clk)
  );

endmodule
