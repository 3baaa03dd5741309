// ============================================================================
// larawago_sf_bist_tb.sv : BIST monitor around the top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module larawago_sf_bist_tb;

  localparam int         BANKS          = 8;
  localparam int         LINKS          = 4;
  localparam logic [3:0] OP_CFG_WRITE   = 4'd9;
  localparam logic [3:0] RSP_CFG_BUSY   = 4'd6;
  localparam logic [7:0] REG_BIST_CTRL  = 8'd1;

  larawago_sf_tb bench ();

  // ---------------------------------------------------------------- bank pins
  logic [BANKS-1:0] busy;
  logic [BANKS-1:0] failed;

  assign busy[0]   = bench.dut.u_bank0.bist_busy;
  assign busy[1]   = bench.dut.u_bank1.bist_busy;
  assign busy[2]   = bench.dut.u_bank2.bist_busy;
  assign busy[3]   = bench.dut.u_bank3.bist_busy;
  assign busy[4]   = bench.dut.u_bank4.bist_busy;
  assign busy[5]   = bench.dut.u_bank5.bist_busy;
  assign busy[6]   = bench.dut.u_bank6.bist_busy;
  assign busy[7]   = bench.dut.u_bank7.bist_busy;
  assign failed[0] = bench.dut.u_bank0.bist_fail;
  assign failed[1] = bench.dut.u_bank1.bist_fail;
  assign failed[2] = bench.dut.u_bank2.bist_fail;
  assign failed[3] = bench.dut.u_bank3.bist_fail;
  assign failed[4] = bench.dut.u_bank4.bist_fail;
  assign failed[5] = bench.dut.u_bank5.bist_fail;
  assign failed[6] = bench.dut.u_bank6.bist_fail;
  assign failed[7] = bench.dut.u_bank7.bist_fail;

  // ---------------------------------------------------------------- state
  longint           edge_count = 0;
  longint           start_edge [BANKS];
  bit               pending    [BANKS];
  bit               running    [BANKS];
  bit               was_busy   [BANKS];
  bit               last_fail  [BANKS];
  int               runs       [BANKS];
  int               refused    [BANKS];
  longint           shortest   = -1;
  longint           longest    = -1;
  logic [BANKS-1:0] expected;
  logic [BANKS-1:0] seen_failed = '0;
  int               errors     = 0;

  function automatic void failure(string message);
    $display("BIST-NETLIST FAIL %s", message);
    errors++;
  endfunction

  initial begin
    if (!$value$plusargs("bist_failed=%h", expected)) begin
      expected = 'x;
      failure("no +bist_failed=MASK given, the banks expected to fail are unknown");
    end
    for (int b = 0; b < BANKS; b++) begin
      pending[b]   = 0;
      running[b]   = 0;
      was_busy[b]  = 0;
      last_fail[b] = 0;
      runs[b]      = 0;
      refused[b]   = 0;
    end
  end

  // ---------------------------------------------------------------- starts
  // Requests change on the falling edge, so the rising edge sees them
  // settled. A start refused with CFG_BUSY is dropped again.
  always @(posedge bench.core_clk) begin
    edge_count++;
    if (bench.rst_n !== 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        pending[b] = 0;
        running[b] = 0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        logic [95:0] request;
        logic [63:0] response;
        request  = bench.req_data[l];
        response = bench.rsp_data[l];
        if (bench.req_valid[l] === 1'b1 && request[3:0] == OP_CFG_WRITE && request[20:17] < BANKS &&
            request[28:21] == REG_BIST_CTRL && request[64] === 1'b1) begin
          start_edge[request[20:17]] = edge_count;
          pending[request[20:17]]    = 1;
        end
        if (bench.rsp_valid[l] === 1'b1 && response[3:0] == RSP_CFG_BUSY && !response[26]) begin
          $display("bist: bank %0d refused a start with CFG_BUSY at edge %0d", response[19:17], edge_count);
          refused[response[19:17]]++;
          pending[response[19:17]] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- ends
  // Bank outputs change after the rising edge and are read on the falling
  // edge. The time of a run counts rising edges from the one that took the
  // start packet at the top pin to the one after which bist_busy fell.
  always @(negedge bench.core_clk) begin
    if (bench.rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        if (busy[b] && !was_busy[b] && pending[b]) begin
          pending[b] = 0;
          running[b] = 1;
        end
        if (!busy[b] && was_busy[b] && running[b]) begin
          longint length;
          length     = edge_count - start_edge[b];
          running[b] = 0;
          runs[b]++;
          $display("bist: bank %0d started at edge %0d, done at edge %0d after %0d cycles, bist_fail %0d",
                   b, start_edge[b], edge_count, length, failed[b]);
          if (shortest < 0 || length < shortest) shortest = length;
          if (length > longest) longest = length;
          if (failed[b]) seen_failed[b] = 1'b1;
          if (failed[b] !== expected[b])
            failure($sformatf("bank %0d: bist_fail %0d after BIST, expected %0d", b, failed[b], expected[b]));
        end else if (!busy[b] && !was_busy[b] && failed[b] !== last_fail[b]) begin
          failure($sformatf("bank %0d: bist_fail changed to %0d while no BIST ran", b, failed[b]));
        end
        was_busy[b]  = busy[b];
        last_fail[b] = failed[b];
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        was_busy[b]  = busy[b];
        last_fail[b] = failed[b];
      end
    end
  end

  // ---------------------------------------------------------------- verdict
  final begin
    int total;
    int total_refused;
    total         = 0;
    total_refused = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (running[b]) failure($sformatf("bank %0d: BIST started at edge %0d never ended", b, start_edge[b]));
      else if (pending[b]) failure($sformatf("bank %0d: start at edge %0d neither ran nor was refused", b, start_edge[b]));
      if (runs[b] == 0) failure($sformatf("bank %0d: no BIST ran to the end", b));
      total += runs[b];
      total_refused += refused[b];
    end
    $display("bist: runs ended %0d, starts refused %0d, cycles %0d to %0d, failed banks %b, expected %b",
             total, total_refused, shortest, longest, seen_failed, expected);
    if (errors == 0) $display("BIST-NETLIST PASS");
    else             $display("BIST-NETLIST FAIL: %0d errors", errors);
  end

endmodule
