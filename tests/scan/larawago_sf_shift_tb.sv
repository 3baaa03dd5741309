// ============================================================================
// larawago_sf_shift_tb.sv : scan shift through the block netlist
// ============================================================================

`timescale 1ns/1ps

module larawago_sf_shift_tb;

  localparam int CHAINS    = 36;
  localparam int MAX_SHIFT = 8192;
  localparam real PERIOD   = 10.0;

  // ---------------------------------------------------------------- block
  logic               clk = 1'b0;
  logic               scan_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               test_mode = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  larawago_sf dut (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (1'b0),
    .req0_data   (96'b0),
    .req0_credit (),
    .rsp0_valid  (),
    .rsp0_data   (),
    .rsp0_credit (1'b0),
    .snp0_valid  (),
    .snp0_data   (),
    .snp0_credit (1'b0),
    .srp0_valid  (1'b0),
    .srp0_data   (40'b0),
    .srp0_credit (),
    .req1_valid  (1'b0),
    .req1_data   (96'b0),
    .req1_credit (),
    .rsp1_valid  (),
    .rsp1_data   (),
    .rsp1_credit (1'b0),
    .snp1_valid  (),
    .snp1_data   (),
    .snp1_credit (1'b0),
    .srp1_valid  (1'b0),
    .srp1_data   (40'b0),
    .srp1_credit (),
    .req2_valid  (1'b0),
    .req2_data   (96'b0),
    .req2_credit (),
    .rsp2_valid  (),
    .rsp2_data   (),
    .rsp2_credit (1'b0),
    .snp2_valid  (),
    .snp2_data   (),
    .snp2_credit (1'b0),
    .srp2_valid  (1'b0),
    .srp2_data   (40'b0),
    .srp2_credit (),
    .req3_valid  (1'b0),
    .req3_data   (96'b0),
    .req3_credit (),
    .rsp3_valid  (),
    .rsp3_data   (),
    .rsp3_credit (1'b0),
    .snp3_valid  (),
    .snp3_data   (),
    .snp3_credit (1'b0),
    .srp3_valid  (1'b0),
    .srp3_data   (40'b0),
    .srp3_credit ()
  );

  // The core clock is held low, so a flop that does not take scan_clk
  // through the clock mux stops its chain.
  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ---------------------------------------------------------------- chains
  // Chain N is the path from scan_in[N] to scan_out[N].
  int unsigned length    [CHAINS];
  bit          inverting [CHAINS];
  bit          pattern   [CHAINS][MAX_SHIFT];
  int unsigned errors    [CHAINS];
  int unsigned shifts;

  initial begin
    string name;
    int unsigned value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value == 0) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("inverting%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no inversion given for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
    end
  end

  // Each chain gets its own 16-bit LFSR sequence, so a chain that reads
  // another's input or shifts by a wrong length mismatches.
  initial begin
    logic [15:0] lfsr [CHAINS];
    int unsigned longest;
    string failed;

    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 + 16'd977 * 16'(chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    shifts = longest + 256;
    if (shifts >= MAX_SHIFT) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // Shift edges count from 1. After edge k, scan_out shows the bit that
    // entered at edge k - length + 1, inverted as the chain inverts.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count > 1 && edge_count - 1 >= length[chain]) begin
          check(chain, edge_count - 1);
        end
        pattern[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                       lfsr[chain][15:1]};
      end
    end
    @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain, shifts);
    end

    // ---------------------------------------------------------------- verdict
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, length[chain], shifts - length[chain] + 1, errors[chain]);
      if (errors[chain] != 0) begin
        failed = {failed, (failed == "") ? "" : " ", $sformatf("%0d", chain)};
      end
    end
    if (failed == "") begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: chains %s", failed);
    end
    $finish;
  end

  task automatic check(int chain, int unsigned edge_count);
    logic expected;
    expected = pattern[chain][edge_count - length[chain] + 1] ^ inverting[chain];
    if (scan_out[chain] !== expected) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: mismatch after shift %0d, scan_out %b, expected %b",
                 chain, edge_count, scan_out[chain], expected);
      end
      errors[chain]++;
    end
  endtask

endmodule
