// ============================================================================
// lsf_snoop_track_tb.sv : random mesh ends against the snoop stamp tracker
// ============================================================================

module lsf_snoop_track_tb;

  import lsf_pkg::*;

  // ================================================================= clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                        sent = 1'b0;
  logic [2:0]                  sent_bank = '0;
  logic [SEQ_W-1:0]            sent_stamp = '0;
  logic                        credit = 1'b0;
  logic [BANKS-1:0]            held_valid;
  logic [BANKS-1:0][SEQ_W-1:0] held_stamp;

  lsf_snoop_track dut (.*);

  // ================================================================= mesh end
  // Snoops of one bank are delivered in the order sent, those of different
  // banks in any order, and each delivery earns one credit back after a lag,
  // one credit a cycle. The link starts with 15 credits.
  typedef struct {
    int bank;
    int stamp;
  } snoop_t;

  snoop_t      undelivered[$];
  longint      credit_due[$];
  int          credits = 15;
  int          next_stamp [BANKS];
  int          errors = 0;
  longint      cycle = 0;
  longint      idle_cycles = 0;
  longint      promotions = 0;
  int unsigned rng = 1;

  // xorshift32
  function automatic int pick(int n);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % n);
  endfunction

  // Oldest undelivered snoop of a bank, or -1
  function automatic int oldest(int bank);
    foreach (undelivered[i]) if (undelivered[i].bank == bank) return undelivered[i].stamp;
    return -1;
  endfunction

  function automatic void fail(string text);
    if (errors < 10) $display("TRACK FAIL cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // ================================================================= checks
  // Each undelivered snoop lies within 32 stamps at or after its bank's held
  // stamp, and a link with nothing sent or owed for two cycles holds none.
  function automatic void check();
    foreach (undelivered[i]) begin
      int bank = undelivered[i].bank;
      if (!held_valid[bank])
        fail($sformatf("bank %0d has snoop %0d undelivered and no held stamp", bank, undelivered[i].stamp));
      else if ((undelivered[i].stamp - int'(held_stamp[bank]) + 64) % 64 >= 32)
        fail($sformatf("bank %0d holds stamp %0d after its undelivered snoop %0d",
                       bank, held_stamp[bank], undelivered[i].stamp));
    end
    if (idle_cycles >= 2 && held_valid != '0)
      fail($sformatf("held stamps %b on a drained link", held_valid));
  endfunction

  // ================================================================= run
  initial begin
    int     seed;
    int     max_lag;
    longint length;
    logic [BANKS-1:0][SEQ_W-1:0] previous;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_lag=%d", max_lag)) max_lag = 16;
    if (!$value$plusargs("cycles=%d", length)) length = 400000;
    rng = 32'(seed) * 32'h9E37_79B9 | 1;
    for (int b = 0; b < BANKS; b++) next_stamp[b] = pick(64);

    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (cycle = 0; cycle < length; cycle++) begin
      automatic int phase = int'((cycle / 4000) % 5);
      int send_percent;
      int deliver_percent;
      int banks_used;

      // Phases: full rate, two banks only, stalled delivery, one bank, sparse
      case (phase)
        0:       begin send_percent = 95; deliver_percent = 80; banks_used = 8; end
        1:       begin send_percent = 70; deliver_percent = 60; banks_used = 2; end
        2:       begin send_percent = 60; deliver_percent = 15; banks_used = 8; end
        3:       begin send_percent = 50; deliver_percent = 70; banks_used = 1; end
        default: begin send_percent = 10; deliver_percent = 50; banks_used = 4; end
      endcase

      // drive before the edge
      @(negedge clk);
      sent   = 1'b0;
      credit = 1'b0;
      sent_bank  = 3'(pick(BANKS));
      sent_stamp = SEQ_W'(pick(64));
      if (credits > 0 && pick(100) < send_percent) begin
        automatic int bank  = pick(banks_used);
        automatic int first = oldest(bank);
        automatic int stamp = (next_stamp[bank] + pick(3)) % 64;
        // The block holds a bank's responses 32 after its held stamp, so a
        // new stamp stays within that distance, as it does from the oldest
        // undelivered snoop.
        if (held_valid[bank]) first = int'(held_stamp[bank]);
        if (first < 0 || (stamp - first + 64) % 64 < 28) begin
          sent       = 1'b1;
          sent_bank  = 3'(bank);
          sent_stamp = SEQ_W'(stamp);
          next_stamp[bank] = stamp;
        end
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit = 1'b1;
      end
      previous = held_stamp;

      @(posedge clk);
      #0.1;
      if (sent) begin
        undelivered.push_back('{bank: int'(sent_bank), stamp: int'(sent_stamp)});
        credits--;
      end
      if (credit) credits++;
      for (int b = 0; b < BANKS; b++) if (held_stamp[b] != previous[b]) promotions++;

      // delivery: any bank's oldest snoop
      if (undelivered.size() > 0 && pick(100) < deliver_percent) begin
        automatic int index = pick(undelivered.size());
        automatic int bank  = undelivered[index].bank;
        automatic longint due;
        foreach (undelivered[i]) if (undelivered[i].bank == bank) begin index = i; break; end
        undelivered.delete(index);
        due = cycle + 1 + pick(max_lag);
        if (credit_due.size() > 0 && due <= credit_due[$]) due = credit_due[$] + 1;
        credit_due.push_back(due);
      end

      if (!sent && !credit && undelivered.size() == 0 && credit_due.size() == 0) idle_cycles++;
      else idle_cycles = 0;
      check();
    end

    $display("track: %0d cycles, seed %0d, credit lag up to %0d, %0d stamp changes", length, seed,
             max_lag, promotions);
    if (errors == 0) $display("TRACK PASS");
    else             $display("TRACK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
