// ============================================================================
// fakeram7_256x32.sv : behavioural model of the kit 256 x 32 SRAM
// ============================================================================

// Outside test mode a macro is clocked only in a cycle in which it is
// accessed, and in test mode every clock gate passes the same edge. A rising
// edge with ce_in low therefore fails the run unless every instance of the
// model rose in the same time step.
// verilator lint_off DECLFILENAME
package fakeram7_256x32_clock;

  int      instances  = 0;
  realtime step_time  = -1.0;
  int      step_rises = 0;
  int      step_idle  = 0;
  string   idle_name  = "";
  bit      reported   = 1'b0;

  function automatic void count_instance();
    instances++;
  endfunction

  // A step is judged when a later one begins or at the next falling edge.
  function automatic void judge_step();
    if (!reported && step_rises > instances) begin
      reported = 1'b1;
      $display("BENCH FAIL: %0d fakeram7_256x32 models rose at %.3f ns, but %0d were counted",
               step_rises, step_time, instances);
      $display("  Idle clock edges cannot be judged against a wrong count.");
    end else if (!reported && step_idle > 0 && step_rises < instances) begin
      reported = 1'b1;
      $display("BENCH FAIL: %s rose with ce_in low at %.3f ns, and only %0d of %0d fakeram7_256x32 models rose",
               idle_name, step_time, step_rises, instances);
      $display("  Its clock gate passed an edge without an access, which only test mode allows.");
    end
    step_idle = 0;
  endfunction

  function automatic void clock_rise(realtime now, bit idle, string name);
    if (now != step_time) begin
      judge_step();
      step_time  = now;
      step_rises = 0;
    end
    step_rises++;
    if (idle) begin
      if (step_idle == 0) idle_name = name;
      step_idle++;
    end
  endfunction

  function automatic void clock_fall(realtime now);
    if (now != step_time) judge_step();
  endfunction

endpackage
// verilator lint_on DECLFILENAME

// A write overwrites the word and leaves the read data unknown. The read data
// holds while ce_in is low, so the design may use it only after a read.
//
// With +sram_faults=FILE, each line BANK MACRO ADDRESS BIT VALUE of
// tests/cases/FILE makes bit BIT of word ADDRESS (hex) read as VALUE in the
// named macro (way0 to way7, or repl) of bank BANK. The bank has one
// replacement macro, so the model takes the name repl and finds its bank in
// its instance name as the number after u_bank. Synthesis and layout rename
// the levels below the bank, so no fixed path is compared. A model that cannot
// place itself fails the run, because a fault meant for it would otherwise be
// lost.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fakeram7_256x32_clock::*;

  logic [31:0] storage [256];

  // -------------------------------------------------------------- placement
  // Value of the decimal digits that follow the last KEY in TEXT, where one
  // bracket or underscore may stand between them, or -1.
  function automatic int number_after(string text, string key);
    int found;
    int start;
    int value;
    found = -1;
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) begin
        start = i + key.len();
        if (start < text.len() && (text[start] == "[" || text[start] == "_")) start++;
        if (start < text.len() && text[start] >= "0" && text[start] <= "9") begin
          value = 0;
          for (int j = start; j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
            value = 10 * value + int'(text[j]) - int'("0");
          found = value;
        end
      end
    return found;
  endfunction

  // -------------------------------------------------------------- fault
  logic        fault_on;
  logic [7:0]  fault_address;
  logic [31:0] fault_mask;
  logic [31:0] fault_value;
  string       fault_file;
  string       fault_line;
  string       fault_first;
  string       fault_macro;
  string       instance_name;
  string       own_macro;
  int          own_bank;
  int          fault_fd;
  int          fault_bank;
  int          fault_word;
  int          fault_bit;
  int          fault_level;

  initial begin
    fault_on      = 1'b0;
    fault_address = '0;
    fault_mask    = '0;
    fault_value   = '0;

    instance_name = $sformatf("%m");
    own_bank      = number_after(instance_name, "u_bank");
    own_macro     = "repl";

    if ($value$plusargs("sram_faults=%s", fault_file)) begin
      if (own_bank < 0)
        $display("BENCH FAIL: SRAM model %s: no bank in its name, memory faults cannot be placed",
                 instance_name);
      fault_fd = $fopen({"tests/cases/", fault_file}, "r");
      if (fault_fd == 0) $display("BENCH FAIL: cannot open tests/cases/%s", fault_file);
      while (fault_fd != 0 && $fgets(fault_line, fault_fd) != 0) begin
        if ($sscanf(fault_line, "%s", fault_first) != 1) continue;
        if (fault_first.substr(0, 0) == "#") continue;
        if ($sscanf(fault_line, "%d %s %h %d %d", fault_bank, fault_macro, fault_word, fault_bit,
                    fault_level) != 5) begin
          $display("BENCH FAIL: unreadable line in tests/cases/%s: %s", fault_file, fault_line);
          continue;
        end
        if (fault_bank != own_bank || fault_macro != own_macro) continue;
        if (fault_on || fault_word < 0 || fault_word > 255 || fault_bit < 0 || fault_bit > 31) begin
          $display("BENCH FAIL: SRAM model %s cannot take the fault %s", instance_name, fault_line);
          continue;
        end
        fault_on      = 1'b1;
        fault_address = 8'(fault_word);
        fault_mask    = 32'd1 << fault_bit;
        fault_value   = fault_level != 0 ? fault_mask : '0;
        $display("sram fault: bank %0d %s (%s) word %h bit %0d reads %0d", own_bank, own_macro,
                 instance_name, fault_address, fault_bit, fault_level != 0);
      end
      if (fault_fd != 0) $fclose(fault_fd);
    end
  end

  // -------------------------------------------------------------- access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if (fault_on && addr_in == fault_address) begin
        rd_out <= (storage[addr_in] & ~fault_mask) | fault_value;
      end else begin
        rd_out <= storage[addr_in];
      end
    end
  end

  // -------------------------------------------------------------- clock check
  // A gate latch can power up open and pass an edge before it has sampled
  // its enable. An edge is therefore judged only once the clock has fallen
  // after time 0, which gives the latch one full low phase.
  logic    low_phase_seen;
  realtime last_rise;

  initial begin
    low_phase_seen = 1'b0;
    last_rise      = -1.0;
    count_instance();
  end

  always @(negedge clk) begin
    if ($realtime > 0.0) low_phase_seen <= 1'b1;
    clock_fall($realtime);
  end

  always @(posedge clk) begin
    if (clk === 1'b1 && $realtime != last_rise) begin
      last_rise <= $realtime;
      clock_rise($realtime, low_phase_seen && ce_in === 1'b0, instance_name);
    end
  end

endmodule
