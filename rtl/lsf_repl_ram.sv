// ============================================================================
// lsf_repl_ram.sv : replacement and region counter words, 256 x 32
// ============================================================================

module lsf_repl_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic gated_clk;

  lsf_clock_gate clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_256x32 memory (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
