// ============================================================================
// larawago_sf_tb.sv : self-checking top-level testbench of Larawago-SF
// ============================================================================

`timescale 1ns / 1ps

module larawago_sf_tb;

  import lsf_pkg::*;
  import lsf_ref_model_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real period_ns;
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  logic        req_valid  [LINKS];
  logic [95:0] req_data   [LINKS];
  logic        req_credit [LINKS];
  logic        rsp_valid  [LINKS];
  logic [63:0] rsp_data   [LINKS];
  logic        rsp_credit [LINKS];
  logic        snp_valid  [LINKS];
  logic [79:0] snp_data   [LINKS];
  logic        snp_credit [LINKS];
  logic        srp_valid  [LINKS];
  logic [39:0] srp_data   [LINKS];
  logic        srp_credit [LINKS];

  // In the scan phase the block runs on scan_clk alone. Its clk pin is held
  // low, and the bench clock follows scan_clk so that the mesh keeps working
  // on the falling edges.
  logic core_clk;
  bit   scan_phase;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      if (scan_phase) begin
        @(scan_clk);
        clk = scan_clk;
      end else begin
        #(period_ns / 2.0) clk = ~clk;
      end
    end
  end

  assign core_clk = scan_phase ? 1'b0 : clk;

  // Scan clock runs freely at 100 MHz in every run, with test_mode low.
  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  larawago_sf dut (
    .clk         (core_clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (req_valid[0]),  .req0_data (req_data[0]),  .req0_credit (req_credit[0]),
    .rsp0_valid  (rsp_valid[0]),  .rsp0_data (rsp_data[0]),  .rsp0_credit (rsp_credit[0]),
    .snp0_valid  (snp_valid[0]),  .snp0_data (snp_data[0]),  .snp0_credit (snp_credit[0]),
    .srp0_valid  (srp_valid[0]),  .srp0_data (srp_data[0]),  .srp0_credit (srp_credit[0]),
    .req1_valid  (req_valid[1]),  .req1_data (req_data[1]),  .req1_credit (req_credit[1]),
    .rsp1_valid  (rsp_valid[1]),  .rsp1_data (rsp_data[1]),  .rsp1_credit (rsp_credit[1]),
    .snp1_valid  (snp_valid[1]),  .snp1_data (snp_data[1]),  .snp1_credit (snp_credit[1]),
    .srp1_valid  (srp_valid[1]),  .srp1_data (srp_data[1]),  .srp1_credit (srp_credit[1]),
    .req2_valid  (req_valid[2]),  .req2_data (req_data[2]),  .req2_credit (req_credit[2]),
    .rsp2_valid  (rsp_valid[2]),  .rsp2_data (rsp_data[2]),  .rsp2_credit (rsp_credit[2]),
    .snp2_valid  (snp_valid[2]),  .snp2_data (snp_data[2]),  .snp2_credit (snp_credit[2]),
    .srp2_valid  (srp_valid[2]),  .srp2_data (srp_data[2]),  .srp2_credit (srp_credit[2]),
    .req3_valid  (req_valid[3]),  .req3_data (req_data[3]),  .req3_credit (req_credit[3]),
    .rsp3_valid  (rsp_valid[3]),  .rsp3_data (rsp_data[3]),  .rsp3_credit (rsp_credit[3]),
    .snp3_valid  (snp_valid[3]),  .snp3_data (snp_data[3]),  .snp3_credit (snp_credit[3]),
    .srp3_valid  (srp_valid[3]),  .srp3_data (srp_data[3]),  .srp3_credit (srp_credit[3])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [3:0]  opcode;
    int          core;
    int          txn;
    logic [39:0] addr;
    int          target;
    int          regidx;
    logic [31:0] wdata;
    logic [3:0]  expect_op;
    bit          check_data;
    logic [31:0] expect_data;
    bit          timed;
  } request_t;

  typedef struct {
    bit          open;
    bit          sent;
    logic [3:0]  opcode;
    logic [39:0] addr;
    int          link;
    longint      sent_cycle;
    bit          is_cfg;
    logic [3:0]  expect_op;
    bit          check_data;
    logic [31:0] expect_data;
    bit          timed;
    bit          rsp_arrived;
    bit          rsp_delivered;
    logic [3:0]  rsp_op;
    int          snoops;
    bit          bcast;
    int          seq;
    int          snoops_arrived;
    int          snoops_seen;
    int          bcast_messages;
    int          bcast_seen;
    bit          bcast_bound;
    int          blocking_tag;
    int          blocking_serial;
    bit          first_snoop;
    int          latency;
  } txn_t;

  typedef struct {
    logic [1:0]  state;
    bit          dirty;
    bit          busy;
    int          txn;
    bit          pending;
    bit          granted;
    longint      grant_index;
  } line_t;

  typedef struct {
    logic [63:0] data;
    longint      arrival;
  } rsp_entry_t;

  typedef struct {
    logic [79:0] data;
    longint      arrival;
  } snp_entry_t;

  typedef struct {
    logic [39:0] data;
    longint      ready;
    logic [39:0] addr;
  } srp_entry_t;

  typedef struct {
    int          core;
    logic [79:0] data;
  } forward_t;

  typedef struct {
    logic [39:0] addr;
    bit          bcast;
    int          pending;
    int          messages;
    int          serial;
    int          core;
    int          txn;
  } open_entry_t;

  localparam logic [1:0] CORE_I = 2'd0;
  localparam logic [1:0] CORE_S = 2'd1;
  localparam logic [1:0] CORE_O = 2'd2;

  lsf_ref_model model;

  // Loops of the bench run to these counts rather than to the package sizes,
  // which the simulator would unroll into every inlined copy of a function.
  // The main process cannot be split, and it then grows past 30 MB of C++.
  int          core_count;
  int          link_count;
  int          bank_count;

  // test control
  string       test_name;
  int unsigned rng_state;
  int unsigned idle_state;
  longint      cycle;
  longint      cycle_limit;
  int          credit_lag;
  longint      since_rise;
  longint      last_progress;
  int          errors;
  bit          directed_mode;
  bit          model_checks;
  bit          in_reset;
  bit          detached;
  bit          unjudged;
  longint      first_credit_cycle;
  event        tick;

  // reset monitor
  bit          rst_high;
  bit          mesh_live;
  bit          skew_open;
  longint      rst_fell_at;
  longint      rst_rose_at;
  longint      mesh_entered_at;
  longint      mesh_left_at;
  int          shortest_reset;
  int          block_first_skew;
  int          mesh_first_skew;
  longint      req_credit_at  [LINKS][$];
  longint      srp_credit_at  [LINKS][$];
  longint      first_request_at [LINKS];
  longint      first_rsp_credit [LINKS];
  longint      first_snp_credit [LINKS];

  // mesh
  request_t    req_queue   [LINKS][$];
  int          req_credits [LINKS];
  bit          req_pause   [LINKS];
  int          srp_credits [LINKS];
  rsp_entry_t  rsp_buffer  [LINKS][$];
  snp_entry_t  snp_buffer  [LINKS][$];
  srp_entry_t  srp_queue   [LINKS][$];
  int          rsp_capacity[LINKS];
  int          snp_capacity[LINKS];
  int          rsp_block_credits [LINKS];
  int          snp_block_credits [LINKS];
  int          rsp_owed    [LINKS];
  int          snp_owed    [LINKS];
  bit          rsp_withhold[LINKS];
  bit          snp_withhold[LINKS];
  bit          snp_stall   [LINKS];
  int          snp_release [LINKS];
  bit          snp_keep    [LINKS][BANKS];
  int          rsp_delay   [LINKS];
  int          snp_delay   [LINKS];
  int          snp_lag     [LINKS];
  longint      snp_due     [LINKS][$];
  int          last_seq    [LINKS][BANKS];
  int          formed_seq  [LINKS][BANKS];
  longint      delivered   [LINKS][BANKS];
  int          ack_delay   [CORES];
  int          reply_delay [CORES];
  longint      srp_stall_cycles;
  longint      req_stall_cycles;

  // cores and transactions
  line_t       lines       [CORES][logic [39:0]];
  txn_t        txns        [CORES][256];
  int          next_txn    [CORES];
  int          open_txns;
  open_entry_t opens[int];
  int          open_count[logic [39:0]];
  int          open_serials;
  longint      snoop_delivered_at [CORES];
  longint      reply_sent_at      [CORES];
  forward_t    held_forwards[$];
  forward_t    released_forwards[$];

  // snoop replies kept back by the mesh, released one entry at a time
  localparam longint KEPT = 64'h4000_0000_0000_0000;
  bit          reply_hold;
  bit          own_miss;
  bit          reply_released[int];
  longint      retired_at[int];
  int          watch_bank;
  longint      watch_cycles[$];
  string       watch_names[$];
  int          watch_opened;
  bit          count_snoops;
  longint      bank_snoops [BANKS];

  // memory faults
  logic [8:0]  faulty_macros [BANKS];
  logic [7:0]  faulty_banks;

  // directed comparison
  string       observed[$];
  bit          snoop_order;
  logic [39:0] trace_addr;

  function automatic void trace(logic [39:0] addr, string msg);
    if (addr == trace_addr) $display("trace %0d %h: %s", cycle, addr, msg);
  endfunction

  // figures
  longint      sent_lookups;
  longint      sent_total;
  longint      bcast_responses;
  longint      responses_seen;
  int          max_latency;
  int          min_latency;
  int          max_snoop_latency;
  longint      changes_sent;
  longint      quiet_sent;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Junk for idle channels comes from its own generator, so that it moves
  // neither the traffic nor the simulator's own random state.
  function automatic int unsigned idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  function automatic int pick(int n);
    return int'(rnd() % n);
  endfunction

  function automatic int link_of(int core);
    return core / 8;
  endfunction

  function automatic void fail(string msg);
    if (errors >= 8) return;
    $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic string opname(logic [3:0] opcode);
    case (opcode)
      OP_RD_SHARED:   return "RD_SHARED";
      OP_RD_UNIQUE:   return "RD_UNIQUE";
      OP_EVICT_CLEAN: return "EVICT_CLEAN";
      OP_EVICT_DIRTY: return "EVICT_DIRTY";
      OP_CFG_READ:    return "CFG_READ";
      OP_CFG_WRITE:   return "CFG_WRITE";
      default:        return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic bit is_lookup(logic [3:0] opcode);
    return opcode inside {OP_RD_SHARED, OP_RD_UNIQUE, OP_EVICT_CLEAN, OP_EVICT_DIRTY};
  endfunction

  function automatic line_t get_line(int core, logic [39:0] addr);
    line_t empty;
    if (lines[core].exists(addr)) return lines[core][addr];
    empty = '{state: CORE_I, dirty: 0, busy: 0, txn: 0, pending: 0, granted: 0, grant_index: 0};
    return empty;
  endfunction

  function automatic bit holds(int core, logic [39:0] addr);
    line_t line = get_line(core, addr);
    return line.state != CORE_I && !line.pending;
  endfunction

  function automatic bit line_free(int core, logic [39:0] addr);
    line_t line = get_line(core, addr);
    return !line.busy;
  endfunction

  function automatic int free_txn(int core);
    for (int k = 0; k < 256; k++) begin
      int t = (next_txn[core] + k) % 256;
      if (!txns[core][t].open) begin
        next_txn[core] = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic open_entry_t open_at(int tag);
    open_entry_t none = '{addr: '0, bcast: 0, pending: 0, messages: 0, serial: -1, core: -1, txn: -1};
    if (opens.exists(tag)) return opens[tag];
    return none;
  endfunction

  function automatic bit asked(int core, logic [39:0] addr);
    if (!model.requested.exists(addr)) return 0;
    return model.requested[addr][core];
  endfunction

  // ==========================================================================
  // Reset of the mesh and the cores
  // ==========================================================================

  function automatic void clear_mesh();
    for (int l = 0; l < link_count; l++) begin
      req_queue[l].delete();
      rsp_buffer[l].delete();
      snp_buffer[l].delete();
      srp_queue[l].delete();
      req_credits[l]       = 0;
      srp_credits[l]       = 0;
      rsp_block_credits[l] = 0;
      snp_block_credits[l] = 0;
      rsp_owed[l]          = rsp_capacity[l];
      snp_owed[l]          = snp_capacity[l];
      snp_due[l].delete();
      req_credit_at[l].delete();
      srp_credit_at[l].delete();
      first_request_at[l]  = -1;
      first_rsp_credit[l]  = -1;
      first_snp_credit[l]  = -1;
      for (int b = 0; b < bank_count; b++) begin
        last_seq[l][b]   = 0;
        formed_seq[l][b] = 0;
        delivered[l][b]  = 0;
      end
    end
    for (int c = 0; c < core_count; c++) begin
      lines[c].delete();
      for (int t = 0; t < 256; t++) txns[c][t] = '{default: 0};
      next_txn[c] = 0;
    end
    open_txns = 0;
    held_forwards.delete();
    released_forwards.delete();
    opens.delete();
    open_count.delete();
    reply_hold   = 0;
    own_miss     = 0;
    reply_released.delete();
    retired_at.delete();
    watch_bank   = -1;
    count_snoops = 0;
    observed.delete();
    snoop_order = 0;
    model.reset();
    model_checks = directed_mode;
  endfunction

  function automatic void init_bench();
    errors             = 0;
    cycle              = 0;
    since_rise         = 0;
    last_progress      = 0;
    in_reset           = 1;
    detached           = 0;
    unjudged           = 0;
    first_credit_cycle = -1;
    rst_high           = 0;
    mesh_live          = 0;
    skew_open          = 1;
    rst_fell_at        = 0;
    rst_rose_at        = 0;
    mesh_entered_at    = 0;
    mesh_left_at       = 0;
    shortest_reset     = 0;
    block_first_skew   = 0;
    mesh_first_skew    = 0;
    open_serials     = 0;
    srp_stall_cycles   = 0;
    req_stall_cycles   = 0;
    sent_lookups       = 0;
    sent_total         = 0;
    bcast_responses    = 0;
    responses_seen     = 0;
    max_latency        = 0;
    min_latency        = 1000;
    max_snoop_latency  = 0;
    changes_sent       = 0;
    quiet_sent         = 0;
    directed_mode      = 0;
    for (int l = 0; l < link_count; l++) begin
      rsp_capacity[l] = 15;
      snp_capacity[l] = 15;
      rsp_withhold[l] = 0;
      snp_withhold[l] = 0;
      snp_stall[l]    = 0;
      snp_release[l]  = 0;
      for (int b = 0; b < bank_count; b++) snp_keep[l][b] = 0;
      rsp_delay[l]    = 0;
      snp_delay[l]    = 0;
      snp_lag[l]      = credit_lag;
      req_pause[l]    = 0;
      req_valid[l]    = 0;
      req_data[l]     = '0;
      rsp_credit[l]   = 0;
      snp_credit[l]   = 0;
      srp_valid[l]    = 0;
      srp_data[l]     = '0;
    end
    for (int c = 0; c < core_count; c++) begin
      ack_delay[c]          = 3;
      reply_delay[c]        = 1;
      snoop_delivered_at[c] = -1;
      reply_sent_at[c]      = -1;
    end
    clear_mesh();
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic logic [95:0] encode(request_t r);
    logic [95:0] d = '0;
    d[3:0]  = r.opcode;
    d[8:4]  = 5'(r.core);
    d[16:9] = 8'(r.txn);
    if (r.opcode == OP_CFG_READ || r.opcode == OP_CFG_WRITE) begin
      d[20:17] = 4'(r.target);
      d[28:21] = 8'(r.regidx);
    end else begin
      d[56:17] = r.addr;
    end
    d[95:64] = r.wdata;
    return d;
  endfunction

  // Queues a lookup for its core's link. Returns 0 when the core already has
  // a transaction open on the line or no free txn.
  function automatic bit issue(logic [3:0] opcode, int core, logic [39:0] addr, logic [31:0] wdata = '0);
    request_t r;
    line_t    line;
    int       t;

    line = get_line(core, addr);
    if (line.busy) return 0;
    t = free_txn(core);
    if (t < 0) return 0;

    r = '{opcode: opcode, core: core, txn: t, addr: addr, target: 0, regidx: 0, wdata: wdata,
          expect_op: 0, check_data: 0, expect_data: 0, timed: 0};
    txns[core][t] = '{default: 0};
    txns[core][t].open   = 1;
    txns[core][t].opcode = opcode;
    txns[core][t].addr   = addr;
    txns[core][t].link   = link_of(core);
    txns[core][t].blocking_tag = -1;
    open_txns++;

    line.busy = 1;
    line.txn  = t;
    if (opcode == OP_EVICT_CLEAN || opcode == OP_EVICT_DIRTY) begin
      line.state = CORE_I;
      line.dirty = 0;
    end
    lines[core][addr] = line;
    req_queue[link_of(core)].push_back(r);
    return 1;
  endfunction

  function automatic bit issue_timed(logic [3:0] opcode, int core, logic [39:0] addr);
    if (!issue(opcode, core, addr)) return 0;
    req_queue[link_of(core)][req_queue[link_of(core)].size() - 1].timed = 1;
    txns[core][next_txn[core] == 0 ? 255 : next_txn[core] - 1].timed = 1;
    return 1;
  endfunction

  function automatic bit issue_cfg(logic [3:0] opcode, int core, int target, int regidx,
                                   logic [31:0] wdata, logic [3:0] expect_op,
                                   bit check_data, logic [31:0] expect_data);
    request_t r;
    int       t = free_txn(core);
    if (t < 0) return 0;
    r = '{opcode: opcode, core: core, txn: t, addr: '0, target: target, regidx: regidx,
          wdata: wdata, expect_op: expect_op, check_data: check_data,
          expect_data: expect_data, timed: 0};
    txns[core][t] = '{default: 0};
    txns[core][t].open        = 1;
    txns[core][t].opcode      = opcode;
    txns[core][t].link        = link_of(core);
    txns[core][t].is_cfg      = 1;
    txns[core][t].expect_op   = expect_op;
    txns[core][t].check_data  = check_data;
    txns[core][t].expect_data = expect_data;
    txns[core][t].blocking_tag = -1;
    open_txns++;
    req_queue[link_of(core)].push_back(r);
    return 1;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // The scoreboard checks:
  //  - exactly one response for every request, on the request's link, with its
  //    core and txn echoed and an opcode of the right class
  //  - response fields: bank from the hash, sequence numbers per bank and link,
  //    reserved bits, snoop count and broadcast flag against the snoops seen
  //  - credits on every channel, in both directions, and none during reset or
  //    before the initialization sweep could have ended
  //  - snoops: fields, the entry range of the tag, target cores that asked
  //    for the line since reset, a directed snoop or broadcast for an open
  //    transaction of the line, and fewer than 32 later responses of the bank
  //    on the link ahead of it
  //  - no response to a lookup sent after a recall, FWD_SHARED or broadcast of
  //    its line was seen, before the last reply of that entry has left the mesh
  //  - coherence at the cores: when a unique grant and all snoops of its
  //    transaction have been delivered, no other core still holds the line
  //  - at the end of a run, a RD_UNIQUE to a sample of held lines from a core
  //    that does not hold them, which fails if the filter lost a copy
  //  - in directed runs and the virus, every response, directed snoop, recall
  //    and broadcast against the reference model, and register values
  //  - in directed steps marked inorder, the order of the snoops of each bank
  //    on each link against the model
  //  - in directed steps marked answered, that every request of a core is
  //    answered within the given number of cycles
  //  - BIST status of every bank against the memory faults that the memory
  //    models inject from the file named by +sram_faults
  //  - after a reset with top register accesses or snoop responses in
  //    flight, no late response, the register reset values, and outcomes of
  //    an empty filter
  //  - in shift mode, that the block outputs hold across the falling edge of
  //    scan_clk, and that lookups are answered after the reset that follows
  //  - every rst_n pulse lasts at least 16 cycles, the reset of the mesh end
  //    overlaps it, and the two ends leave reset within 8 cycles of each other
  //  - no credit or valid from the block from 8 cycles after rst_n falls
  //    until both ends have left reset
  //  - in the reset corner runs, 8 initial request and snoop response credits
  //    on every link, one a cycle and within 300 cycles of rst_n rising, the
  //    first request of each link in its first credit cycle, and the mesh's
  //    first response and snoop credits in the 16th cycle
  // The scoreboard does not check:
  //  - outcomes under concurrent traffic, where the order at the bank is free
  //    (only the coherence rules above and the order-free fields hold there)
  //  - line data, which the messages do not carry
  //  - which recall or broadcast entry a bank chooses within its range
  //  - scan shifting, which has its own simulation

  // ==========================================================================
  // Transaction completion and coherence
  // ==========================================================================

  function automatic void apply_forward(int core, logic [39:0] addr, logic [3:0] opcode);
    line_t line = get_line(core, addr);
    if (opcode == SNP_FWD_SHARED) begin
      if (line.state == CORE_O) line.state = CORE_S;
      line.dirty = 0;
    end else begin
      line.state = CORE_I;
      line.dirty = 0;
    end
    lines[core][addr] = line;
  endfunction

  function automatic void check_coherence(int core, int t);
    logic [39:0] addr = txns[core][t].addr;
    if (get_line(core, addr).state != CORE_O) return;
    for (int c = 0; c < core_count; c++)
      if (c != core && holds(c, addr))
        fail($sformatf("core %0d still holds %h when core %0d completes its unique grant (txn %0d)",
                       c, addr, core, t));
  endfunction

  // A transaction completes once its response and every message it waits for
  // have been delivered. The requester of a shared grant with bcast waits for
  // nothing, but stays open until all four broadcast snoops have reached the
  // mesh, so that they can still be matched to it.
  function automatic void try_complete(int core, int t);
    txn_t  x;
    line_t line;

    x = txns[core][t];
    if (!x.open || !x.rsp_delivered) return;
    if (x.snoops_seen < x.snoops) return;
    if (x.bcast && x.bcast_messages < LINKS) return;
    if (x.bcast && x.rsp_op == RSP_GRANT_UNIQUE && x.bcast_seen < CORES - 1) return;

    txns[core][t].open = 0;
    open_txns--;
    if (x.is_cfg || !is_lookup(x.opcode)) return;

    line = get_line(core, x.addr);
    line.busy    = 0;
    line.pending = 0;
    lines[core][x.addr] = line;
    if (x.opcode inside {OP_RD_SHARED, OP_RD_UNIQUE}) begin
      check_coherence(core, t);
      release_forwards(core, x.addr);
    end
  endfunction

  // A core that holds a unique grant and still waits for the messages of
  // that grant keeps back any forward of the line that was formed after the
  // grant. They are answered by answer_released in the mesh loop, in the
  // cycle that the last message arrives, so that a chain of completions runs
  // as a loop rather than by recursion.
  function automatic bit collecting(int core, logic [39:0] addr);
    line_t line = get_line(core, addr);
    txn_t  x    = txns[core][line.txn];
    return line.busy && x.open && x.addr == addr && x.rsp_delivered && x.rsp_op == RSP_GRANT_UNIQUE;
  endfunction

  function automatic void release_forwards(int core, logic [39:0] addr);
    forward_t kept[$];
    foreach (held_forwards[i]) begin
      if (held_forwards[i].core == core && held_forwards[i].data[59:20] == addr)
        released_forwards.push_back(held_forwards[i]);
      else
        kept.push_back(held_forwards[i]);
    end
    held_forwards = kept;
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic void response_arrived(int link, logic [63:0] d);
    logic [3:0] opcode = d[3:0];
    int         core   = int'(d[8:4]);
    int         t      = int'(d[16:9]);
    int         bank   = int'(d[19:17]);
    int         seq    = int'(d[25:20]);
    bit         top    = d[26];
    int         snoops = int'(d[32:27]);
    bit         bcast  = d[33];
    txn_t       x;

    responses_seen++;
    last_progress = cycle;
    x = txns[core][t];
    if (!x.open || !x.sent) begin
      fail($sformatf("link %0d: response %h for core %0d txn %0d, which has no open request", link, d, core, t));
      return;
    end
    if (x.rsp_arrived) begin
      fail($sformatf("link %0d: second response for core %0d txn %0d", link, core, t));
      return;
    end
    if (x.link != link)
      fail($sformatf("response for core %0d txn %0d on link %0d, request went on link %0d", core, t, link, x.link));

    // sequence
    if (!top) begin
      int want = (formed_seq[link][bank] + 1) % 64;
      if (seq != want)
        fail($sformatf("link %0d bank %0d: response sequence %0d, expected %0d", link, bank, seq, want));
      formed_seq[link][bank] = seq;
      if (bank == watch_bank) begin
        watch_cycles.push_back(cycle);
        watch_names.push_back($sformatf("core %0d txn %0d bcast %0d", core, t, bcast));
      end
    end

    // configuration
    if (x.is_cfg) begin
      if (opcode != x.expect_op)
        fail($sformatf("core %0d txn %0d %s: response opcode %0d, expected %0d",
                       core, t, opname(x.opcode), opcode, x.expect_op));
      else if (x.check_data && d[63:32] != x.expect_data)
        fail($sformatf("core %0d txn %0d: register value %h, expected %h", core, t, d[63:32], x.expect_data));
      if (x.latency > 0 && cycle - x.sent_cycle != longint'(x.latency))
        fail($sformatf("core %0d txn %0d %s: answered %0d cycles after it was sent, expected %0d",
                       core, t, opname(x.opcode), cycle - x.sent_cycle, x.latency));
      txns[core][t].rsp_arrived = 1;
      txns[core][t].rsp_op      = opcode;
      txns[core][t].expect_data = d[63:32];
      return;
    end

    // lookup fields
    if (!is_lookup(x.opcode)) begin
      if (opcode != RSP_ERROR)
        fail($sformatf("core %0d txn %0d: reserved opcode %0d answered with %0d", core, t, x.opcode, opcode));
      txns[core][t].rsp_arrived = 1;
      txns[core][t].rsp_op      = opcode;
      return;
    end
    case (x.opcode)
      OP_RD_SHARED:
        if (!(opcode inside {RSP_GRANT_SHARED, RSP_GRANT_UNIQUE}))
          fail($sformatf("core %0d txn %0d RD_SHARED %h answered with opcode %0d", core, t, x.addr, opcode));
      OP_RD_UNIQUE:
        if (opcode != RSP_GRANT_UNIQUE)
          fail($sformatf("core %0d txn %0d RD_UNIQUE %h answered with opcode %0d", core, t, x.addr, opcode));
      default:
        if (opcode != RSP_ACK || snoops != 0 || bcast)
          fail($sformatf("core %0d txn %0d %s %h answered with opcode %0d snoops %0d bcast %0d",
                         core, t, opname(x.opcode), x.addr, opcode, snoops, bcast));
    endcase
    if (top || bank != int'(bank_of(x.addr)))
      fail($sformatf("core %0d txn %0d: response from bank %0d top %0d for line %h", core, t, bank, top, x.addr));
    if (d[63:34] != '0)
      fail($sformatf("core %0d txn %0d: reserved response bits set: %h", core, t, d));
    if (bcast && snoops != 0)
      fail($sformatf("core %0d txn %0d: broadcast response with %0d directed snoops", core, t, snoops));
    if (opcode == RSP_GRANT_SHARED && snoops > 1)
      fail($sformatf("core %0d txn %0d: shared grant with %0d snoops", core, t, snoops));
    if (x.snoops_arrived > snoops)
      fail($sformatf("core %0d txn %0d: %0d directed snoops seen, response says %0d", core, t, x.snoops_arrived, snoops));
    if (x.bcast_bound && !bcast)
      fail($sformatf("core %0d txn %0d: broadcast seen, response says none", core, t));

    // parked lookups
    if (x.blocking_tag >= 0 && open_at(x.blocking_tag).serial == x.blocking_serial)
      fail($sformatf("core %0d txn %0d %s %h answered while its line's %s entry (tag %h) is open",
                     core, t, opname(x.opcode), x.addr, open_at(x.blocking_tag).bcast ? "broadcast" : "recall",
                     x.blocking_tag));

    // latency
    if (x.timed) begin
      int latency = int'(cycle - x.sent_cycle);
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
    end

    txns[core][t].rsp_arrived = 1;
    txns[core][t].rsp_op      = opcode;
    txns[core][t].snoops      = snoops;
    txns[core][t].bcast       = bcast;
    txns[core][t].seq         = seq;
    if (bcast) bcast_responses++;
    if (directed_mode)
      observed.push_back($sformatf("response core %0d txn %0d opcode %0d snoops %0d bcast %0d",
                                   core, t, opcode, snoops, bcast));
  endfunction

  // A response may leave only while every snoop of its bank that the mesh
  // end still holds on that link stays fewer than 32 responses behind it.
  // A stamp up to 16 ahead of the response belongs to a snoop formed after
  // it, which the window allows.
  function automatic void check_snoop_window(int link, logic [63:0] d);
    int bank = int'(d[19:17]);
    int seq  = int'(d[25:20]);
    if (d[26]) return;
    foreach (snp_buffer[link][i]) begin
      logic [79:0] s     = snp_buffer[link][i].data;
      int          stamp = int'(s[78:73]);
      int          lag   = (seq - stamp + 64) % 64;
      if (int'(s[19:17]) == bank && lag >= 32 && lag < 48)
        fail($sformatf("link %0d: response %0d of bank %0d leaves %0d behind a held snoop with stamp %0d",
                       link, seq, bank, lag, stamp));
    end
  endfunction

  function automatic void response_delivered(int link, logic [63:0] d);
    int    core  = int'(d[8:4]);
    int    t     = int'(d[16:9]);
    int    bank  = int'(d[19:17]);
    bit    top   = d[26];
    txn_t  x     = txns[core][t];
    line_t line;

    if (!top) begin
      last_seq[link][bank] = int'(d[25:20]);
      delivered[link][bank]++;
    end
    trace(x.addr, $sformatf("deliver response %h", d));
    if (!x.open) return;
    txns[core][t].rsp_delivered = 1;
    if (x.is_cfg || !is_lookup(x.opcode)) begin
      try_complete(core, t);
      return;
    end
    if (x.opcode == OP_RD_SHARED || x.opcode == OP_RD_UNIQUE) begin
      line = get_line(core, x.addr);
      line.state     = (d[3:0] == RSP_GRANT_UNIQUE) ? CORE_O : CORE_S;
      line.dirty     = 0;
      line.pending   = 1;
      line.granted   = 1;
      line.grant_index = delivered[link][bank];
      lines[core][x.addr] = line;
    end
    try_complete(core, t);
  endfunction

  // ==========================================================================
  // Snoops
  // ==========================================================================

  function automatic int find_bcast_owner(logic [39:0] addr, int core, int t);
    if (txns[core][t].open && txns[core][t].addr == addr && txns[core][t].sent &&
        txns[core][t].opcode inside {OP_RD_SHARED, OP_RD_UNIQUE} && !txns[core][t].bcast_bound)
      return core * 256 + t;
    for (int c = 0; c < core_count; c++)
      for (int k = 0; k < 256; k++)
        if (txns[c][k].open && txns[c][k].sent && txns[c][k].addr == addr && !txns[c][k].bcast_bound &&
            txns[c][k].opcode inside {OP_RD_SHARED, OP_RD_UNIQUE} &&
            !(txns[c][k].rsp_arrived && !txns[c][k].bcast))
          return c * 256 + k;
    return -1;
  endfunction

  function automatic void snoop_arrived(int link, logic [79:0] d);
    logic [3:0]  opcode = d[3:0];
    logic [7:0]  mask   = d[11:4];
    int          tag    = int'(d[19:12]);
    logic [39:0] addr   = d[59:20];
    int          core   = int'(d[64:60]);
    int          t      = int'(d[72:65]);
    int          bank   = int'(d[19:17]);
    int          entry  = int'(d[16:12]);
    int          lag    = (formed_seq[link][bank] - int'(d[78:73]) + 64) % 64;
    logic [31:0] targets;

    last_progress = cycle;
    if (count_snoops) bank_snoops[bank]++;
    targets = 32'(mask) << (8 * link);
    if (mask == 0 || d[79] != 0 || !(opcode inside {[SNP_FWD_SHARED:SNP_BCAST_INV]})) begin
      fail($sformatf("link %0d: malformed snoop %h", link, d));
      return;
    end
    if (bank != int'(bank_of(addr)))
      fail($sformatf("link %0d: snoop tag bank %0d for line %h of bank %0d", link, bank, addr, bank_of(addr)));
    if ((opcode inside {SNP_FWD_INV, SNP_INV} && entry != 0) ||
        (opcode inside {SNP_FWD_SHARED, SNP_RECALL} && entry >= RECALL_ENTRIES) ||
        (opcode inside {SNP_BCAST_READ, SNP_BCAST_INV} && entry < BCAST_BASE))
      fail($sformatf("link %0d: snoop opcode %0d for %h names entry %0d", link, opcode, addr, entry));

    // Stamp window. A lag of 48 to 63 is a snoop that overtook up to 16
    // responses still held in the block, which is allowed. The bank stops
    // issue for the link before a snoop can trail by 16, so no snoop is
    // passed by more than 15 responses of its bank.
    if (lag >= 16 && lag < 48)
      fail($sformatf("link %0d bank %0d: snoop for %h arrives %0d responses after its stamp %0d",
                     link, bank, addr, lag, d[78:73]));

    // directed snoops
    if (opcode inside {SNP_FWD_SHARED, SNP_FWD_INV, SNP_INV}) begin
      txn_t x = txns[core][t];
      if (!x.open || !x.sent || x.addr != addr) begin
        fail($sformatf("link %0d: %0d snoop for %h names core %0d txn %0d, which has no open request of the line",
                       link, opcode, addr, core, t));
        return;
      end
      if ((opcode == SNP_FWD_SHARED && x.opcode != OP_RD_SHARED) ||
          (opcode != SNP_FWD_SHARED && x.opcode != OP_RD_UNIQUE))
        fail($sformatf("snoop opcode %0d for core %0d txn %0d %s", opcode, core, t, opname(x.opcode)));
      if (targets[core])
        fail($sformatf("snoop opcode %0d for %h targets its own requester %0d", opcode, addr, core));
      for (int c = 0; c < core_count; c++)
        if (targets[c] && !asked(c, addr))
          fail($sformatf("snoop opcode %0d for %h targets core %0d, which never asked for it", opcode, addr, c));
      txns[core][t].snoops_arrived += $countones(targets);
      if (x.rsp_arrived && txns[core][t].snoops_arrived > x.snoops)
        fail($sformatf("core %0d txn %0d: more directed snoops than the %0d its response gave", core, t, x.snoops));
      if (x.timed && !x.first_snoop) begin
        int latency = int'(cycle - x.sent_cycle);
        txns[core][t].first_snoop = 1;
        if (latency > max_snoop_latency) max_snoop_latency = latency;
      end

      // A FWD_SHARED holds a recall entry until the owner's ACK.
      if (opcode == SNP_FWD_SHARED) begin
        if ($countones(targets) != 1)
          fail($sformatf("FWD_SHARED for %h targets %0d cores", addr, $countones(targets)));
        if (opens.exists(tag)) begin
          fail($sformatf("FWD_SHARED of %h reuses tag %h of open entry for %h", addr, tag, opens[tag].addr));
        end else begin
          open_serials++;
          opens[tag] = '{addr: addr, bcast: 0, pending: 1, messages: 1, serial: open_serials, core: -1, txn: -1};
          open_count[addr] = (open_count.exists(addr) ? open_count[addr] : 0) + 1;
          if (bank == watch_bank) watch_opened++;
        end
      end
    end

    // recalls
    else if (opcode == SNP_RECALL) begin
      for (int c = 0; c < core_count; c++)
        if (targets[c] && !asked(c, addr))
          fail($sformatf("recall of %h targets core %0d, which never asked for it", addr, c));
      if (opens.exists(tag) && (open_at(tag).bcast || open_at(tag).addr != addr)) begin
        fail($sformatf("recall of %h reuses tag %h of open entry for %h", addr, tag, opens[tag].addr));
      end else if (opens.exists(tag)) begin
        opens[tag].pending += $countones(mask);
      end else begin
        open_serials++;
        opens[tag] = '{addr: addr, bcast: 0, pending: $countones(mask), messages: 1,
                       serial: open_serials, core: -1, txn: -1};
        open_count[addr] = (open_count.exists(addr) ? open_count[addr] : 0) + 1;
        if (bank == watch_bank) watch_opened++;
      end
    end

    // broadcasts
    else begin
      int owner;
      if (mask != 8'hFF)
        fail($sformatf("link %0d: broadcast for %h with mask %h", link, addr, mask));
      if (open_at(tag).bcast && open_at(tag).addr == addr && open_at(tag).messages < LINKS) begin
        opens[tag].messages++;
        if (opens[tag].core >= 0) begin
          txns[opens[tag].core][opens[tag].txn].bcast_messages++;
          try_complete(opens[tag].core, opens[tag].txn);
        end
      end else if (opens.exists(tag)) begin
        fail($sformatf("broadcast of %h reuses tag %h of open entry for %h", addr, tag, opens[tag].addr));
      end else begin
        owner = find_bcast_owner(addr, core, t);
        if (owner < 0) begin
          fail($sformatf("broadcast of %h for no open request of the line", addr));
        end else begin
          txns[owner / 256][owner % 256].bcast_bound    = 1;
          txns[owner / 256][owner % 256].bcast_messages = 1;
          if (txns[owner / 256][owner % 256].rsp_arrived && !txns[owner / 256][owner % 256].bcast)
            fail($sformatf("broadcast of %h after a response without bcast", addr));
          if ((opcode == SNP_BCAST_INV) != (txns[owner / 256][owner % 256].opcode == OP_RD_UNIQUE))
            fail($sformatf("broadcast opcode %0d for %s of %h", opcode,
                           opname(txns[owner / 256][owner % 256].opcode), addr));
        end
        open_serials++;
        opens[tag] = '{addr: addr, bcast: 1, pending: CORES, messages: 1, serial: open_serials,
                       core: owner < 0 ? -1 : owner / 256, txn: owner < 0 ? -1 : owner % 256};
        open_count[addr] = (open_count.exists(addr) ? open_count[addr] : 0) + 1;
        if (bank == watch_bank) watch_opened++;
      end
    end

    if (directed_mode) begin
      if (opcode inside {SNP_FWD_SHARED, SNP_FWD_INV, SNP_INV}) begin
        for (int c = 0; c < core_count; c++)
          if (targets[c])
            observed.push_back($sformatf("snoop opcode %0d addr %h core %0d txn %0d to %0d", opcode, addr, core, t, c));
      end else if (opcode == SNP_RECALL) begin
        for (int c = 0; c < core_count; c++)
          if (targets[c]) observed.push_back($sformatf("recall addr %h to %0d", addr, c));
      end else begin
        observed.push_back($sformatf("broadcast opcode %0d addr %h link %0d", opcode, addr, link));
      end
    end
  endfunction

  function automatic void queue_reply(int core, logic [3:0] kind, int tag, logic [39:0] addr, int delay);
    srp_entry_t e;
    e.data        = '0;
    e.data[3:0]   = kind;
    e.data[8:4]   = 5'(core);
    e.data[16:9]  = 8'(tag);
    e.ready       = (reply_hold && !reply_released.exists(tag)) ? KEPT : cycle + delay;
    e.addr        = addr;
    srp_queue[link_of(core)].push_back(e);
  endfunction

  // The target of a directed snoop acts on its copy and answers the
  // requester, and after a FWD_SHARED sends its ACK once the writeback of a
  // dirty copy is acknowledged.
  function automatic void answer_directed(int core, logic [79:0] d, bit older);
    logic [3:0]  opcode = d[3:0];
    logic [39:0] addr   = d[59:20];
    int          q      = int'(d[64:60]);
    int          t      = int'(d[72:65]);

    if (!older) apply_forward(core, addr, opcode);
    txns[q][t].snoops_seen++;
    try_complete(q, t);
    if (opcode == SNP_FWD_SHARED) queue_reply(core, SRP_ACK, int'(d[19:12]), addr, ack_delay[core]);
  endfunction

  function automatic void answer_released();
    while (released_forwards.size() > 0) begin
      forward_t f = released_forwards.pop_front();
      trace(f.data[59:20], $sformatf("core %0d answers held forward %0d", f.core, f.data[3:0]));
      answer_directed(f.core, f.data, 0);
    end
  endfunction

  // Delivers one snoop to one core, which answers at once from its current
  // state unless it holds back a forward as above. The state of a line is
  // set when its grant is delivered, so a snoop that arrives while the data
  // is still on its way acts on the data when it lands (an invalidation
  // leaves the core without a copy, a FWD_SHARED leaves it shared). A
  // directed snoop formed before the core's latest grant of the line refers
  // to the copy that the core held before that grant, and the core answers
  // it at once with no data. Holding such a forward back could deadlock,
  // because its requester may be the core that the grant waits for. The
  // stamp is unwrapped against the count of responses delivered from the
  // bank on the link.
  function automatic void deliver_snoop(int core, logic [79:0] d);
    logic [3:0]  opcode = d[3:0];
    int          tag    = int'(d[19:12]);
    int          bank   = int'(d[19:17]);
    logic [39:0] addr   = d[59:20];
    int          q      = int'(d[64:60]);
    int          stamp  = int'(d[78:73]);
    int          link   = link_of(core);
    line_t       line   = get_line(core, addr);
    longint      formed = delivered[link][bank] - longint'((last_seq[link][bank] - stamp + 64) % 64);
    bit          older  = line.granted && formed < line.grant_index;

    snoop_delivered_at[core] = cycle;
    trace(addr, $sformatf("deliver snoop %0d to core %0d, state %0d pending %0d older %0d",
                          opcode, core, line.state, line.pending, older));
    case (opcode)
      SNP_FWD_SHARED, SNP_FWD_INV, SNP_INV: begin
        if (opcode != SNP_INV && !older && collecting(core, addr))
          held_forwards.push_back('{core: core, data: d});
        else
          answer_directed(core, d, older);
      end

      SNP_RECALL: begin
        line.state = CORE_I;
        line.dirty = 0;
        lines[core][addr] = line;
        queue_reply(core, SRP_ACK, tag, addr, ack_delay[core]);
      end

      // The requester's own broadcast leaves its copy alone and is not one of
      // the 31 acknowledgements it waits for. Its reply never counts as a
      // find, and with own_miss it is a MISS, as from a core whose fill has
      // not landed yet.
      default: begin
        bit          found = line.state != CORE_I && !(own_miss && core == q);
        open_entry_t entry = open_at(tag);
        if (opcode == SNP_BCAST_INV && core != q) begin
          line.state = CORE_I;
          line.dirty = 0;
          lines[core][addr] = line;
        end
        if (entry.core >= 0 && core != entry.core) begin
          txns[entry.core][entry.txn].bcast_seen++;
          try_complete(entry.core, entry.txn);
        end
        queue_reply(core, found ? SRP_FIND : SRP_MISS, tag, addr, reply_delay[core]);
      end
    endcase
  endfunction

  function automatic void reply_sent(srp_entry_t e);
    int tag  = int'(e.data[16:9]);
    int core = int'(e.data[8:4]);
    reply_sent_at[core] = cycle;
    if (opens.exists(tag)) begin
      opens[tag].pending--;
      if (opens[tag].pending <= 0) begin
        logic [39:0] addr = opens[tag].addr;
        retired_at[tag] = cycle;
        reply_released.delete(tag);
        opens.delete(tag);
        open_count[addr]--;
        if (open_count[addr] == 0) open_count.delete(addr);
      end
    end
    if (model_checks && !model.reply(core, e.addr, e.data[3:0]))
      fail($sformatf("reply %0d of core %0d for %h names no open entry of the model", e.data[3:0], core, e.addr));
  endfunction

  // ==========================================================================
  // Mesh, one cycle
  // ==========================================================================

  // The bench works on the falling edge. It samples outputs that the rising
  // edge has settled and drives inputs for the next rising edge, which holds
  // for RTL and for zero-delay netlists alike.
  task automatic mesh_cycle();
    // sample
    for (int l = 0; l < link_count; l++) begin
      if (rst_n !== 1'b1 && since_rise >= 8 && (req_credit[l] || srp_credit[l] || rsp_valid[l] || snp_valid[l]))
        fail($sformatf("link %0d: credit or valid while rst_n is low, with the mesh end out of reset", l));
      if (req_credit[l]) begin
        if (since_rise < 256 && rst_n === 1'b1)
          fail($sformatf("link %0d: request credit %0d cycles after reset, before initialization", l, since_rise));
        if (first_credit_cycle < 0) first_credit_cycle = since_rise;
        if (req_credit_at[l].size() < 8) req_credit_at[l].push_back(cycle);
        req_credits[l]++;
        if (req_credits[l] > 8) fail($sformatf("link %0d: more than 8 request credits", l));
      end
      if (srp_credit[l]) begin
        if (since_rise < 256 && rst_n === 1'b1)
          fail($sformatf("link %0d: snoop response credit %0d cycles after reset", l, since_rise));
        if (srp_credit_at[l].size() < 8) srp_credit_at[l].push_back(cycle);
        srp_credits[l]++;
        if (srp_credits[l] > 8) fail($sformatf("link %0d: more than 8 snoop response credits", l));
      end
      // In test mode the block's messages have no defined content, so each
      // one only earns its credit back.
      if (unjudged) begin
        if (rsp_valid[l]) rsp_owed[l]++;
        if (snp_valid[l]) snp_owed[l]++;
      end else begin
      if (rsp_valid[l]) begin
        if (rsp_block_credits[l] == 0)
          fail($sformatf("link %0d: response without credit", l));
        else
          rsp_block_credits[l]--;
        rsp_buffer[l].push_back('{data: rsp_data[l], arrival: cycle});
        response_arrived(l, rsp_data[l]);
        check_snoop_window(l, rsp_data[l]);
        trace(txns[rsp_data[l][8:4]][rsp_data[l][16:9]].addr, $sformatf("response %h link %0d", rsp_data[l], l));
      end
      if (snp_valid[l]) begin
        if (snp_block_credits[l] == 0)
          fail($sformatf("link %0d: snoop without credit", l));
        else
          snp_block_credits[l]--;
        snp_buffer[l].push_back('{data: snp_data[l], arrival: cycle});
        snoop_arrived(l, snp_data[l]);
        trace(snp_data[l][59:20], $sformatf("snoop %h link %0d", snp_data[l], l));
      end
      end
    end

    // deliver
    for (int l = 0; l < link_count; l++) begin
      int next = -1;
      if (rsp_buffer[l].size() > 0 && rsp_buffer[l][0].arrival + rsp_delay[l] < cycle) begin
        rsp_entry_t e = rsp_buffer[l].pop_front();
        response_delivered(l, e.data);
        rsp_owed[l]++;
      end

      // Later snoops of the other banks overtake the snoops of a kept bank.
      foreach (snp_buffer[l][i])
        if (!snp_keep[l][int'(snp_buffer[l][i].data[19:17])]) begin
          next = i;
          break;
        end
      if (next >= 0 && (!snp_stall[l] || snp_release[l] > 0) &&
          snp_buffer[l][next].arrival + snp_delay[l] < cycle) begin
        logic [79:0] d     = snp_buffer[l][next].data;
        int          bank  = int'(d[19:17]);
        int          stamp = int'(d[78:73]);
        if ((last_seq[l][bank] - stamp + 64) % 64 < 32) begin
          snp_buffer[l].delete(next);
          for (int i = 0; i < 8; i++)
            if (d[4 + i]) deliver_snoop(8 * l + i, d);
          if (snp_lag[l] > 1) snp_due[l].push_back(cycle + snp_lag[l] - 1);
          else                snp_owed[l]++;
          if (snp_stall[l]) snp_release[l]--;
        end
      end
    end
    answer_released();

    // credits to the block
    for (int l = 0; l < link_count; l++) begin
      while (snp_due[l].size() > 0 && snp_due[l][0] <= cycle) begin
        void'(snp_due[l].pop_front());
        snp_owed[l]++;
      end
      rsp_credit[l] = 0;
      snp_credit[l] = 0;
      if (rst_n === 1'b1 && since_rise >= 16 && rsp_owed[l] > 0 && !rsp_withhold[l]) begin
        rsp_credit[l] = 1;
        if (first_rsp_credit[l] < 0) first_rsp_credit[l] = since_rise;
        rsp_owed[l]--;
        rsp_block_credits[l]++;
      end
      if (rst_n === 1'b1 && since_rise >= 16 && snp_owed[l] > 0 && !snp_withhold[l]) begin
        snp_credit[l] = 1;
        if (first_snp_credit[l] < 0) first_snp_credit[l] = since_rise;
        snp_owed[l]--;
        snp_block_credits[l]++;
      end
    end

    // snoop replies
    for (int l = 0; l < link_count; l++) begin
      int pick_index = -1;
      srp_valid[l] = 0;
      foreach (srp_queue[l][i])
        if (srp_queue[l][i].ready <= cycle) begin
          pick_index = i;
          break;
        end
      if (pick_index >= 0 && srp_credits[l] == 0) srp_stall_cycles++;
      if (pick_index >= 0 && srp_credits[l] > 0) begin
        srp_entry_t e = srp_queue[l][pick_index];
        srp_queue[l].delete(pick_index);
        srp_valid[l] = 1;
        srp_data[l]  = e.data;
        srp_credits[l]--;
        reply_sent(e);
      end else begin
        srp_data[l] = {8'(idle_word()), idle_word()};
      end
    end

    // Requests. An idle channel carries junk data, which the block must
    // ignore while valid is low.
    for (int l = 0; l < link_count; l++) begin
      req_valid[l] = 0;
      req_data[l]  = {idle_word(), idle_word(), idle_word()};
      if (req_queue[l].size() > 0 && !req_pause[l] && req_credits[l] == 0) req_stall_cycles++;
      if (req_queue[l].size() > 0 && !req_pause[l] && req_credits[l] > 0) begin
        request_t r = req_queue[l].pop_front();
        trace(r.addr, $sformatf("request %s core %0d txn %0d", opname(r.opcode), r.core, r.txn));
        req_valid[l] = 1;
        req_data[l]  = encode(r);
        req_credits[l]--;
        if (first_request_at[l] < 0) first_request_at[l] = cycle;
        if (model_checks && r.opcode == OP_CFG_WRITE && r.target < BANKS && r.regidx == BANK_REG_BIST &&
            r.wdata[0] && r.expect_op == RSP_CFG_ACK)
          model.erase(r.target);
        sent_total++;
        if (is_lookup(r.opcode)) sent_lookups++;
        txns[r.core][r.txn].sent       = 1;
        txns[r.core][r.txn].sent_cycle = cycle;
        if (open_count.exists(r.addr) && is_lookup(r.opcode)) begin
          foreach (opens[tag])
            if (opens[tag].addr == r.addr) begin
              txns[r.core][r.txn].blocking_tag      = tag;
              txns[r.core][r.txn].blocking_serial = opens[tag].serial;
            end
        end
        if (is_lookup(r.opcode)) begin
          if (!model.requested.exists(r.addr)) model.requested[r.addr] = '0;
          if (r.opcode inside {OP_RD_SHARED, OP_RD_UNIQUE}) model.requested[r.addr][r.core] = 1'b1;
          if (model_checks)
            model.lookup('{link: l, core: r.core, txn: r.txn, opcode: r.opcode, addr: r.addr});
        end
      end
    end
  endtask

  // Edges of rst_n and of the mesh's reset, as the block and the mesh see
  // them. Each rst_n pulse must last the minimum length, the two resets must
  // overlap, and the later release must follow the earlier within 8 cycles.
  function automatic void watch_resets();
    if (rst_n !== 1'b1 && rst_high) begin
      rst_high    = 0;
      rst_fell_at = cycle;
      skew_open   = 1;
    end
    if (rst_n === 1'b1 && !rst_high) begin
      int width = int'(cycle - rst_fell_at);
      rst_high    = 1;
      rst_rose_at = cycle;
      if (width < 16) fail($sformatf("rst_n held low for %0d cycles, minimum 16", width));
      if (shortest_reset == 0 || width < shortest_reset) shortest_reset = width;
    end
    if (in_reset && mesh_live) begin
      mesh_live       = 0;
      mesh_entered_at = cycle;
      skew_open       = 1;
    end
    if (!in_reset && !mesh_live) begin
      mesh_live    = 1;
      mesh_left_at = cycle;
    end

    if (skew_open && rst_high && mesh_live) begin
      int skew = int'(mesh_left_at - rst_rose_at);
      skew_open = 0;
      if (skew > 8)
        fail($sformatf("mesh end left reset %0d cycles after rst_n rose, limit 8", skew));
      if (skew < -8)
        fail($sformatf("mesh end left reset %0d cycles before rst_n rose, limit 8", -skew));
      if (!(mesh_entered_at < rst_rose_at && rst_fell_at < mesh_left_at))
        fail("reset of the mesh end does not overlap rst_n");
      if (skew > block_first_skew) block_first_skew = skew;
      if (-skew > mesh_first_skew) mesh_first_skew = -skew;
    end
  endfunction

  // While the mesh end is in reset it drives nothing and takes nothing, so
  // a credit or valid of the block there is lost. The block must be silent
  // from 8 cycles after rst_n falls until the mesh end has left reset too.
  always @(negedge clk) begin
    watch_resets();
    if (!in_reset) begin
      since_rise++;
      mesh_cycle();
    end else begin
      for (int l = 0; l < link_count; l++) begin
        if (!detached && (req_credit[l] || srp_credit[l] || rsp_valid[l] || snp_valid[l])) begin
          if (rst_n !== 1'b1 && since_rise >= 8)
            fail($sformatf("link %0d: credit or valid while rst_n is low", l));
          if (rst_n === 1'b1 && rst_rose_at > mesh_entered_at)
            fail($sformatf("link %0d: credit or valid after rst_n rose, with the mesh end still in reset", l));
        end
        req_valid[l]  = 0;
        srp_valid[l]  = 0;
        rsp_credit[l] = 0;
        snp_credit[l] = 0;
      end
      since_rise++;
    end
    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, run exceeded %0d cycles", cycle, cycle_limit);
      $finish;
    end
    if (open_txns == 0) last_progress = cycle;
    if (open_txns > 0 && !in_reset && cycle - last_progress > 3000) begin
      $display("BENCH FAIL cycle %0d: watchdog, no response or snoop for 3000 cycles with %0d transactions open",
               cycle, open_txns);
      report_open();
      $finish;
    end
    -> tick;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  // Holds rst_n low for LENGTH cycles. The mesh and the cores enter reset
  // ENTRY cycles after rst_n falls and leave it EXIT cycles after rst_n
  // rises, where a negative count puts the mesh first. Outside its own
  // reset the mesh sends and receives as usual.
  task automatic link_reset(int length, int entry = 0, int exit = 0);
    int first = entry < 0 ? entry : 0;
    int last  = exit > 0 ? length + exit : length;

    @(tick);
    for (int t = first; t <= last; t++) begin
      if (t == 0) begin
        rst_n      = 0;
        since_rise = 0;
      end
      if (t == entry) begin
        in_reset = 1;
        clear_mesh();
      end
      if (t == length) begin
        rst_n      = 1;
        since_rise = 0;
      end
      if (t == length + exit) begin
        in_reset      = 0;
        last_progress = cycle;
      end
      if (t < last) @(tick);
    end
  endtask

  // The mesh and the cores are reset with the block, or LAG cycles after
  // rst_n falls, and send and receive as usual until then.
  task automatic apply_reset(int length, int lag = 0);
    link_reset(length, lag, 0);
  endtask

  task automatic wait_credits();
    int guard = 0;
    while ((req_credits[0] < 8 || req_credits[1] < 8 || req_credits[2] < 8 || req_credits[3] < 8) && guard < 2000) begin
      @(tick);
      guard++;
    end
    if (guard >= 2000) fail("request credits did not all return after reset");
  endtask

  function automatic bit mesh_idle();
    if (open_txns != 0) return 0;
    for (int l = 0; l < link_count; l++)
      if (req_queue[l].size() || rsp_buffer[l].size() || snp_buffer[l].size() || srp_queue[l].size())
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 6000);
    int waited = 0;
    while (!mesh_idle() && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!mesh_idle()) begin
      fail($sformatf("traffic did not drain: %0d transactions open", open_txns));
      report_open();
    end
  endtask

  function automatic void report_open();
    int     shown  = 0;
    longint oldest = -1;
    for (int l = 0; l < link_count; l++)
      $display("  link %0d: request credits %0d queued %0d, block holds %0d response and %0d snoop credits, %0d snoops waiting, %0d replies queued, %0d reply credits",
               l, req_credits[l], req_queue[l].size(), rsp_block_credits[l], snp_block_credits[l],
               snp_buffer[l].size(), srp_queue[l].size(), srp_credits[l]);
    foreach (opens[tag])
      $display("  open entry: tag %h line %h %s, %0d replies missing", tag, opens[tag].addr,
               opens[tag].bcast ? "broadcast" : "recall", opens[tag].pending);
    for (int c = 0; c < core_count; c++)
      for (int t = 0; t < 256; t++)
        if (txns[c][t].open && txns[c][t].sent && !txns[c][t].rsp_arrived &&
            (oldest < 0 || txns[c][t].sent_cycle < oldest))
          oldest = txns[c][t].sent_cycle;
    if (oldest >= 0) $display("  oldest unanswered request sent in cycle %0d", oldest);
    for (int c = 0; c < core_count; c++)
      for (int t = 0; t < 256; t++)
        if (txns[c][t].open && shown < 8) begin
          $display("  open: core %0d txn %0d %s %h sent %0d rsp %0d/%0d snoops %0d/%0d bcast %0d messages %0d acks %0d",
                   c, t, opname(txns[c][t].opcode), txns[c][t].addr, txns[c][t].sent,
                   txns[c][t].rsp_arrived, txns[c][t].rsp_delivered, txns[c][t].snoops_seen,
                   txns[c][t].snoops, txns[c][t].bcast, txns[c][t].bcast_messages, txns[c][t].bcast_seen);
          shown++;
        end
  endfunction

  // ==========================================================================
  // End-of-run checks
  // ==========================================================================

  // Sends RD_UNIQUE for a sample of held lines from a core that does not
  // hold them. The completion check then fails for any copy that the filter
  // could no longer find.
  task automatic sweep(int count);
    logic [39:0] held_lines[$];
    bit          seen[logic [39:0]];
    int          swept = 0;

    for (int c = 0; c < core_count; c++)
      foreach (lines[c][addr])
        if (holds(c, addr) && !seen.exists(addr)) begin
          seen[addr] = 1;
          held_lines.push_back(addr);
        end
    held_lines.shuffle();

    foreach (held_lines[i]) begin
      int prober = -1;
      if (swept >= count) break;
      for (int k = 0; k < core_count; k++) begin
        int c = (i * 7 + k) % CORES;
        if (!holds(c, held_lines[i]) && line_free(c, held_lines[i])) begin
          prober = c;
          break;
        end
      end
      if (prober < 0) continue;
      while (req_queue[link_of(prober)].size() > 4) @(tick);
      if (issue(OP_RD_UNIQUE, prober, held_lines[i])) swept++;
    end
    drain();
    $display("sweep: %0d held lines, %0d probed with RD_UNIQUE", held_lines.size(), swept);
  endtask

  function automatic void check_rest_credits();
    for (int l = 0; l < link_count; l++) begin
      if (req_credits[l] != 8) fail($sformatf("link %0d: %0d request credits at rest, expected 8", l, req_credits[l]));
      if (srp_credits[l] != 8) fail($sformatf("link %0d: %0d snoop response credits at rest", l, srp_credits[l]));
    end
  endfunction

  task automatic final_checks();
    drain();
    cycles(40);
    check_rest_credits();
    if (opens.size() != 0) begin
      fail($sformatf("%0d recall or broadcast entries still open at the mesh", opens.size()));
      foreach (opens[tag])
        $display("  open: tag %h line %h %s, %0d replies missing", tag, opens[tag].addr,
                 opens[tag].bcast ? "broadcast" : "recall", opens[tag].pending);
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  // Chooses an opcode from the core's copy and issues it. Silent drops and
  // writes to owned lines happen here too.
  function automatic bit random_access(int core, logic [39:0] addr);
    line_t line = get_line(core, addr);
    int    roll = pick(100);
    if (line.busy) return 0;
    case (line.state)
      CORE_I: return issue(roll < 65 ? OP_RD_SHARED : OP_RD_UNIQUE, core, addr);
      CORE_S: begin
        if (roll < 20) return issue(OP_RD_SHARED, core, addr);
        if (roll < 45) return issue(OP_RD_UNIQUE, core, addr);
        if (roll < 70) return issue(OP_EVICT_CLEAN, core, addr);
        line.state = CORE_I;
        lines[core][addr] = line;
        return 0;
      end
      default: begin
        if (roll < 30 && !line.dirty) begin
          line.dirty = 1;
          lines[core][addr] = line;
          return 0;
        end
        if (roll < 70) return issue(line.dirty ? OP_EVICT_DIRTY : OP_EVICT_CLEAN, core, addr);
        if (roll < 85) return issue(OP_RD_SHARED, core, addr);
        return issue(OP_RD_UNIQUE, core, addr);
      end
    endcase
  endfunction

  task automatic random_traffic(logic [39:0] pool[$], int length, int depth, output longint window_lookups,
                                input int window_start, input int window_end);
    longint start_sent = 0;
    window_lookups = 0;
    for (int n = 0; n < length; n++) begin
      if (n == window_start) start_sent = sent_lookups;
      if (n == window_end) window_lookups = sent_lookups - start_sent;
      for (int l = 0; l < link_count; l++)
        for (int tries = 0; tries < 6 && req_queue[l].size() < depth; tries++)
          void'(random_access(8 * l + pick(8), pool[pick(pool.size())]));
      @(tick);
    end
  endtask

  // ---------------------------------------------------------------- streams
  // Stream k starts at a[2:0] = 2k and set 64k, all streams share a[16:11],
  // and each wraps a[10:0] and then steps a[39:17].
  localparam logic [5:0] STREAM_HASH = 6'b011_010;

  function automatic logic [39:0] stream_line(int k, longint position);
    longint      low  = (longint'(k) * 64 * 8 + 2 * k + position);
    logic [22:0] high = 23'(24'h100 * (k + 1) + low / 2048);
    return {high, STREAM_HASH, 11'(low % 2048)};
  endfunction

  longint      stream_pos [LINKS];
  int          bcast_every;
  int          bcast_tag_next;
  longint      bcast_sent;

  function automatic logic [39:0] bcast_line(int bank, int index);
    logic [28:0] tag = 29'h0100_0000 + 29'(index * 4);
    return line_addr(bank, 8'h40 + bank, tag);
  endfunction

  function automatic void stream_step(int k);
    longint      p    = stream_pos[k];
    int          core = 8 * k + int'(p % 8);
    logic [39:0] addr = stream_line(k, p);
    logic [39:0] back = stream_line(k, p - 32);
    line_t       old  = get_line(core, back);
    int          roll = pick(100);
    bit          done = 0;

    // broadcast slot
    if (bcast_every > 0 && (p % bcast_every) == 0 && int'((p / bcast_every) % LINKS) == k) begin
      int bank = int'(bank_of(addr));
      if (issue(OP_RD_SHARED, core, bcast_line(bank, bcast_tag_next))) begin
        bcast_tag_next++;
        bcast_sent++;
        changes_sent++;
        stream_pos[k]++;
        return;
      end
    end

    if (p >= 32 && holds(core, back) && !old.busy) begin
      if (roll < 35) begin
        done = issue(OP_RD_SHARED, core, back);
        if (done) quiet_sent++;
      end else if (roll < 43) begin
        done = issue(old.state == CORE_O && old.dirty ? OP_EVICT_DIRTY : OP_EVICT_CLEAN, core, back);
        if (done) changes_sent++;
      end
    end
    if (!done) begin
      done = issue(pick(100) < 75 ? OP_RD_SHARED : OP_RD_UNIQUE, core, addr);
      if (done) changes_sent++;
    end
    if (!done) fail($sformatf("stream %0d: core %0d could not issue at position %0d", k, core, p));
    stream_pos[k]++;
  endfunction

  // ---------------------------------------------------------------- power virus
  // The requests come from tests/cases/virus_vector.txt, or from the file
  // named by +virus_vector in tests/cases, which virus_vector.py generates.
  // Each request carries its own txn, so that the two cores of a bank send
  // complementary fields, and the run fails if that txn is still open.
  request_t    virus_requests [LINKS][$];
  longint      virus_queued [LINKS];
  bit          virus_dry [LINKS];
  int          virus_warm_steps;
  int          virus_window;

  function automatic void load_virus();
    string       file;
    string       text;
    string       first;
    string       word;
    int          fd;
    int          line_number = 0;
    int          step;
    int          link;
    int          bank;
    int          core;
    int          t;
    logic [39:0] addr;
    logic [31:0] wdata;
    int          count = 0;

    virus_warm_steps = -1;
    virus_window     = 0;
    for (int l = 0; l < link_count; l++) begin
      virus_requests[l].delete();
      virus_queued[l] = 0;
      virus_dry[l]    = 0;
    end
    if (!$value$plusargs("virus_vector=%s", file)) file = "virus_vector.txt";
    fd = $fopen({"tests/cases/", file}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s", file));
      return;
    end

    while ($fgets(text, fd)) begin
      line_number++;
      first = "";
      if ($sscanf(text, "%s", first) < 1 || first.len() == 0 || first.substr(0, 0) == "#") continue;
      if (first == "window") begin
        if ($sscanf(text, "%s %d %d", word, virus_warm_steps, virus_window) != 3 || virus_window <= 0)
          fail($sformatf("%s:%0d: bad window line", file, line_number));
        continue;
      end
      if ($sscanf(text, "%d %d %d %s %d %d %h %h", step, link, bank, word, core, t, addr, wdata) != 8 ||
          link < 0 || link >= link_count || op_code(word) == 0 || core < 0 || core >= core_count ||
          t < 0 || t > 255) begin
        fail($sformatf("%s:%0d: cannot read %s", file, line_number, text));
        break;
      end
      if (step != virus_requests[link].size() || link_of(core) != link || int'(bank_of(addr)) != bank) begin
        fail($sformatf("%s:%0d: step, core or bank out of place in %s", file, line_number, text));
        break;
      end
      virus_requests[link].push_back('{opcode: op_code(word), core: core, txn: t, addr: addr, target: 0,
                                        regidx: 0, wdata: wdata, expect_op: 0, check_data: 0, expect_data: 0,
                                        timed: 0});
      count++;
    end
    $fclose(fd);
    if (virus_warm_steps < 0) fail($sformatf("%s has no window line", file));
    $display("virus: %0d requests from tests/cases/%s", count, file);
  endfunction

  // Queues the link's next request, or returns 0 at the end of the vector.
  function automatic bit virus_step(int link);
    request_t r;
    if (virus_requests[link].size() == 0) begin
      virus_dry[link] = 1;
      return 0;
    end
    r = virus_requests[link].pop_front();
    if (r.opcode == OP_EVICT_CLEAN && (!holds(r.core, r.addr) || get_line(r.core, r.addr).dirty))
      fail($sformatf("virus: core %0d evicts %h, which it does not hold clean", r.core, r.addr));
    next_txn[r.core] = r.txn;
    if (!issue(r.opcode, r.core, r.addr, r.wdata) || next_txn[r.core] != (r.txn + 1) % 256)
      fail($sformatf("virus: core %0d could not issue txn %0d for %h at step %0d", r.core, r.txn, r.addr,
                     virus_queued[link]));
    virus_queued[link]++;
    return 1;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start_block();
    apply_reset(20);
    wait_credits();
  endtask

  task automatic test_workload();
    longint start_sent;
    longint start_cycle;
    longint window = 1200;
    real    rate;
    real    demand;
    longint window_changes;
    longint window_quiet;
    longint window_bcasts;
    longint window_stalls;

    start_block();
    bcast_every = 0;
    for (int k = 0; k < link_count; k++) stream_pos[k] = 0;

    // Warm up with one link paused in turn. Until the streams wrap every
    // lookup installs a line, and four links would then ask each bank for
    // more than one memory access a cycle.
    for (int n = 0; n < 300; n++) begin
      for (int k = 0; k < link_count; k++) begin
        req_pause[k] = (k == n % LINKS);
        while (req_queue[k].size() < 3) stream_step(k);
      end
      @(tick);
    end
    for (int k = 0; k < link_count; k++) req_pause[k] = 0;

    // steady window
    start_sent     = sent_lookups;
    start_cycle    = cycle;
    window_changes = changes_sent;
    window_quiet   = quiet_sent;
    window_bcasts  = bcast_responses;
    window_stalls  = req_stall_cycles;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    for (int n = 0; n < window; n++) begin
      for (int k = 0; k < link_count; k++) while (req_queue[k].size() < 3) stream_step(k);
      @(tick);
    end
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate   = real'(sent_lookups - start_sent) / real'(cycle - start_cycle);
    demand = real'(2 * (changes_sent - window_changes) + (quiet_sent - window_quiet)) /
             real'((changes_sent - window_changes) + (quiet_sent - window_quiet)) * rate / 8.0;
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE workload_sram_demand %0.3f", demand);
    $display("FIGURE workload_credit_stall_cycles %0d", req_stall_cycles - window_stalls);
    $display("FIGURE workload_bcast_fraction %0.4f",
             real'(bcast_responses - window_bcasts) / real'(sent_lookups - start_sent));
    if (rate < 4.0) $display("note: lookups_per_cycle %0.3f is under the goal of 4.0", rate);

    sweep(32);
    final_checks();
  endtask

  // Virus floor, specification section 9.3
  localparam real VIRUS_MIN_RATE = 3.983;

  task automatic test_virus();
    longint start_sent;
    longint start_cycle;
    real    virus_rate;

    // Lookups to one set reach the bank about 16 cycles apart, so the bank
    // keeps the order of sending and the model predicts every outcome.
    load_virus();
    if (virus_window == 0) return;
    directed_mode = 1;
    start_block();

    // warm-up
    while (virus_queued[0] < virus_warm_steps && !virus_dry[0]) begin
      for (int l = 0; l < link_count; l++) while (req_queue[l].size() < 3 && virus_step(l));
      @(tick);
    end

    // steady window
    start_sent  = sent_lookups;
    start_cycle = cycle;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    for (int n = 0; n < virus_window; n++) begin
      for (int l = 0; l < link_count; l++) while (req_queue[l].size() < 3 && virus_step(l));
      @(tick);
    end
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    virus_rate = real'(sent_lookups - start_sent) / real'(cycle - start_cycle);
    $display("FIGURE virus_lookups_per_cycle %0.3f", virus_rate);
    if (virus_rate < VIRUS_MIN_RATE)
      fail($sformatf("virus: %0.3f lookups a cycle, below %0.3f", virus_rate, VIRUS_MIN_RATE));
    for (int l = 0; l < link_count; l++)
      if (virus_dry[l]) fail($sformatf("virus: the vector of link %0d ends before the window", l));

    drain();
    $display("virus: %0d responses and snoops to compare with the model", observed.size());
    quiet("virus");
    directed_mode = 0;
    model_checks  = 0;
    final_checks();
  endtask

  task automatic test_latency();
    logic [39:0] addr;
    start_block();
    for (int l = 0; l < link_count; l++) begin
      for (int b = 0; b < bank_count; b += 3) begin
        int owner = 8 * l + 1;
        int other = 8 * ((l + 1) % LINKS) + 2;
        addr = line_addr(b, 16 * l + b, 29'h55 + 29'(l));

        // miss, hit, forward and evict, one at a time
        void'(issue_timed(OP_RD_UNIQUE, owner, addr));
        drain();
        cycles(16);
        void'(issue_timed(OP_RD_SHARED, owner, addr));
        drain();
        cycles(16);
        void'(issue_timed(OP_RD_UNIQUE, other, addr));
        drain();
        cycles(16);
        void'(issue_timed(OP_EVICT_CLEAN, other, addr));
        drain();
        cycles(16);
      end
    end
    scan_clock_phase();
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    $display("FIGURE lookup_latency_min_cycles %0d", min_latency);
    $display("FIGURE snoop_latency_cycles %0d", max_snoop_latency);
    if (max_latency > 13) fail($sformatf("lookup latency %0d cycles exceeds 13", max_latency));
    if (max_snoop_latency > 13) fail($sformatf("snoop latency %0d cycles exceeds 13", max_snoop_latency));
    final_checks();
  endtask

  // Registered outputs must hold across the falling edge of scan_clk in
  // test mode. A change there means the block took the wrong edge.
  always @(posedge scan_clk) begin
    if (scan_phase && test_mode) begin
      logic [3:0] before_valid;
      logic [3:0] after_valid;
      logic [3:0] before_credit;
      logic [3:0] after_credit;
      #4.0;
      for (int l = 0; l < LINKS; l++) begin
        before_valid[l]  = rsp_valid[l] | snp_valid[l];
        before_credit[l] = req_credit[l] | srp_credit[l];
      end
      #2.0;
      for (int l = 0; l < LINKS; l++) begin
        after_valid[l]  = rsp_valid[l] | snp_valid[l];
        after_credit[l] = req_credit[l] | srp_credit[l];
      end
      if (before_valid != after_valid || before_credit != after_credit)
        fail("test mode: block outputs changed on the falling edge of scan_clk");
    end
  end

  // Top register reads on scan_clk with test_mode high and scan_en low,
  // then shift mode while clk is stopped, then a reset and a lookup on every
  // link. In test mode the clock gates pass every edge, so the block keeps no
  // functional state and its answers are not judged (Larawago-SF interface,
  // section 6.5). The reads only make its outputs move, for the edge check
  // above. The mesh is detached while the chains shift, since the outputs of
  // a scanned netlist then carry chain data.
  task automatic scan_clock_phase();
    longint start_responses;

    drain();
    while (scan_clk) @(tick);
    test_mode  = 1;
    scan_phase = 1;

    // register reads in test mode
    unjudged = 1;
    for (int i = 0; i < 6; i++)
      for (int l = 0; l < link_count; l++)
        void'(issue_cfg(OP_CFG_READ, 8 * l + i, 8, i % 3 == 2 ? TOP_REG_SCRATCH : TOP_REG_ID, 0, RSP_CFG_DATA,
                        1, i % 3 == 2 ? 32'h0 : TOP_ID_VALUE));
    cycles(400);

    // shift
    in_reset   = 1;
    detached   = 1;
    scan_en    = 1;
    for (int n = 0; n < 64; n++) begin
      scan_in = {4'(rnd()), rnd()};
      @(tick);
    end
    scan_en    = 0;
    test_mode  = 0;
    scan_phase = 0;
    scan_in    = '0;
    apply_reset(20);
    detached   = 0;
    unjudged   = 0;
    wait_credits();

    start_responses = responses_seen;
    for (int l = 0; l < link_count; l++)
      for (int b = 0; b < bank_count; b += 2) begin
        void'(issue(OP_RD_UNIQUE, 8 * l + 5, line_addr(b + l % 2, 8'h77, 29'h900 + 29'(l))));
        void'(issue(OP_RD_SHARED, 8 * l + 6, line_addr(b + l % 2, 8'h77, 29'h900 + 29'(l))));
      end
    drain(400);
    if (responses_seen - start_responses != 32)
      fail($sformatf("after shift mode: %0d responses to 32 lookups", responses_seen - start_responses));
  endtask

  task automatic test_random(bit hot);
    logic [39:0] pool[$];
    longint      window_lookups;

    start_block();
    if (hot) begin
      // few sets, more tags than ways, every region
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 3; s++)
          for (int t = 0; t < 13; t++)
            pool.push_back(line_addr(3 * b + 1, 8 * s + 5, 29'h300 + 29'(t)));
      for (int n = 0; n < 40; n++)
        pool.push_back(line_addr(pick(8), pick(256), 29'(rnd())));
    end else begin
      for (int n = 0; n < 4096; n++)
        pool.push_back({rnd()[22:0], 6'(rnd()), 11'(rnd())});
    end
    random_traffic(pool, 2600, 3, window_lookups, 300, 2300);
    if (hot)
      $display("FIGURE hot_lookups_per_cycle %0.3f", real'(window_lookups) / 2000.0);
    else
      $display("FIGURE random_lookups_per_cycle %0.3f", real'(window_lookups) / 2000.0);
    if (hot)
      $display("FIGURE hot_bcast_fraction %0.4f", real'(bcast_responses) / real'(sent_lookups));
    else
      $display("FIGURE random_bcast_fraction %0.4f", real'(bcast_responses) / real'(sent_lookups));
    sweep(hot ? 200 : 64);
    final_checks();
  endtask

  // For every bank and link in turn, the mesh end of the link keeps its
  // snoops while five invalidations of the bank are sent to it, after 0, 6,
  // 12, 18 and 20 of 80 fresh reads of the bank by the link's cores, so that
  // their stamps differ. The fifth snoop finds the block's four stamps of
  // that bank and link in doubt. After 24 reads the mesh end delivers two
  // snoops, and one more in each of cycles 200 and 280 of the stall, so the
  // block's oldest stamp moves on while later responses would pass the held
  // snoops by more than 32. Random traffic runs between the stalls.
  task automatic test_stall();
    logic [39:0] pool[$];
    logic [39:0] shared[5];
    longint      window_lookups;
    int          fresh = 0;

    start_block();
    for (int n = 0; n < 600; n++) pool.push_back(line_addr(pick(8), pick(32), 29'h40 + 29'(pick(12))));
    for (int phase = 0; phase < 8 * link_count; phase++) begin
      int stalled = phase % link_count;
      int bank    = phase / link_count;
      int reads   = 0;
      bit sent_unique[5]   = '{default: 0};
      int invalidate_at[5] = '{0, 6, 12, 18, 20};
      bit released       = 0;

      // sharers on the stalled link
      for (int k = 0; k < 5; k++) begin
        shared[k] = line_addr(bank, 64 + pick(192), 29'h500 + 29'(5 * phase + k));
        void'(issue(OP_RD_SHARED, 8 * stalled + pick(8), shared[k]));
      end
      drain();
      snp_stall[stalled] = 1;

      for (int n = 0; n < 300 + pick(200); n++) begin
        for (int k = 0; k < 5; k++)
          if (reads == invalidate_at[k] && !sent_unique[k])
            sent_unique[k] = issue(OP_RD_UNIQUE, 8 * ((stalled + 1 + pick(3)) % link_count) + pick(8), shared[k]);
        if (reads == 24 && !released) begin
          snp_release[stalled] = 2;
          released = 1;
        end
        if (n == 200 || n == 280) snp_release[stalled]++;
        if (reads < 80 && req_queue[stalled].size() < 3 &&
            issue(OP_RD_SHARED, 8 * stalled + pick(8), line_addr(bank, 64 + pick(192), 29'h10000 + 29'(fresh))))
        begin
          fresh++;
          reads++;
        end
        @(tick);
      end
      snp_stall[stalled]   = 0;
      snp_release[stalled] = 0;
      drain();
      random_traffic(pool, 50, 3, window_lookups, 0, 50);
    end
    $display("FIGURE stall_lookups %0d", sent_lookups);
    sweep(64);
    final_checks();
  endtask

  task automatic test_bcast();
    longint start_sent;
    longint start_cycle;
    longint start_bcasts;
    longint start_stalls;

    start_block();

    // Region 0 of set 0x40 + b in every bank gets one clean drop, so that a
    // miss there broadcasts. Core 8 * (b % 4) + 7 keeps the dropped line.
    for (int b = 0; b < bank_count; b++)
      for (int t = 0; t < 9; t++) begin
        void'(issue(OP_RD_SHARED, 8 * (b % 4) + 7, line_addr(b, 8'h40 + b, 29'h0200_0000 + 29'(t * 4))));
        drain();
      end

    bcast_every    = 8;
    bcast_tag_next = 0;
    bcast_sent     = 0;
    for (int k = 0; k < link_count; k++) stream_pos[k] = 0;
    for (int n = 0; n < 300; n++) begin
      for (int k = 0; k < link_count; k++) while (req_queue[k].size() < 3) stream_step(k);
      @(tick);
    end
    start_sent   = sent_lookups;
    start_cycle  = cycle;
    start_bcasts = bcast_responses;
    start_stalls = srp_stall_cycles;
    for (int n = 0; n < 1200; n++) begin
      for (int k = 0; k < link_count; k++) while (req_queue[k].size() < 3) stream_step(k);
      @(tick);
    end
    $display("FIGURE bcast_bound_lookups_per_cycle %0.3f", real'(sent_lookups - start_sent) / real'(cycle - start_cycle));
    $display("FIGURE bcast_fraction %0.4f", real'(bcast_responses - start_bcasts) / real'(sent_lookups - start_sent));
    $display("FIGURE bcast_srp_stall_cycles %0d", srp_stall_cycles - start_stalls);
    bcast_every = 0;
    sweep(48);
    final_checks();
  endtask

  task automatic test_backpressure();
    logic [39:0] pool[$];
    longint      window_lookups;

    for (int l = 0; l < link_count; l++) begin
      rsp_capacity[l] = (l == 2) ? 1 : (l == 3 ? 2 : 15);
      snp_capacity[l] = (l == 3) ? 1 : (l == 1 ? 2 : 15);
    end
    start_block();
    for (int n = 0; n < 600; n++) pool.push_back(line_addr(pick(8), pick(32), 29'h40 + 29'(pick(12))));

    // long stretches without response or snoop credits, then slow replies
    for (int phase = 0; phase < 6; phase++) begin
      for (int l = 0; l < link_count; l++) begin
        rsp_withhold[l] = (phase == 1 && l < 2) || (phase == 3);
        snp_withhold[l] = (phase == 2) || (phase == 3 && l >= 2);
        rsp_delay[l]    = (phase == 4) ? 20 : 0;
        snp_delay[l]    = (phase == 4) ? 5 : 0;
      end
      for (int c = 0; c < core_count; c++) begin
        ack_delay[c]   = (phase == 5) ? 40 + pick(40) : 3;
        reply_delay[c] = (phase == 5) ? 10 + pick(30) : 1;
      end
      random_traffic(pool, 350, 3, window_lookups, 0, 350);
    end
    for (int l = 0; l < link_count; l++) begin
      rsp_withhold[l] = 0;
      snp_withhold[l] = 0;
      rsp_delay[l]    = 0;
      snp_delay[l]    = 0;
    end
    $display("FIGURE backpressure_srp_stall_cycles %0d", srp_stall_cycles);
    sweep(64);
    final_checks();
  endtask

  // ---------------------------------------------------------------- reset
  task automatic test_reset();
    logic [39:0] pool[$];
    longint      window_lookups;

    apply_reset(16);
    wait_credits();
    $display("FIGURE reset_to_credit_cycles %0d", first_credit_cycle);
    for (int n = 0; n < 300; n++) pool.push_back(line_addr(pick(8), pick(16), 29'h80 + 29'(pick(10))));

    for (int round = 0; round < 3; round++) begin
      longint length = 150 + pick(250);
      random_traffic(pool, int'(length), 3, window_lookups, 0, 1);

      // Top register reads just ahead of the reset, so that some of their
      // responses are still inside the block when rst_n falls. None may
      // appear after reset.
      for (int l = 0; l < link_count; l++)
        for (int i = 0; i < 8; i++)
          void'(issue_cfg(OP_CFG_READ, 8 * l + i, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
      cycles(3 + 2 * round);

      // mid-traffic reset at the minimum length, with requests waiting
      apply_reset(16);
      first_credit_cycle = -1;
      void'(issue_cfg(OP_CFG_READ, 8 + round, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
      for (int l = 0; l < link_count; l++) void'(issue(OP_RD_UNIQUE, 8 * l + round, pool[pick(pool.size())]));
      while (first_credit_cycle < 0) @(tick);
      $display("reset %0d: first credit %0d cycles after rst_n rose", round, first_credit_cycle);
      drain();
    end

    // Reset while top register reads back up behind withheld response
    // credits on link 0, so that the decoder holds a response as rst_n falls.
    rsp_withhold[0] = 1;
    for (int i = 0; i < 48; i++)
      void'(issue_cfg(OP_CFG_READ, i % 8, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
    cycles(80);
    apply_reset(16);
    rsp_withhold[0] = 0;
    wait_credits();

    reset_during_top_access();
    for (int n = 0; n < 6; n++) reset_during_replies(20 + 13 * n, n);

    random_traffic(pool, 400, 3, window_lookups, 0, 1);
    sweep(64);
    final_checks();
  endtask

  // Top register writes and reads on every link, with rst_n falling in each
  // cycle of their way through the block, and later behind withheld
  // response credits. No request sent before the reset may be answered
  // after it, and SCRATCH must read 0 again. Reads that then pile up behind
  // withheld credits on one link must each be answered once. A response
  // left over from before the reset shows there as reads that are never
  // answered, though not always as a late response.
  task automatic reset_during_top_access();
    longint seen;
    bit     backed_up;
    int     link;

    for (int offset = 0; offset < 16; offset++) begin
      backed_up = offset >= 10;
      for (int l = 0; l < link_count; l++) begin
        rsp_withhold[l] = backed_up;
        for (int i = 0; i < (backed_up ? 40 : 8); i++) begin
          int core = 8 * l + i % 8;
          case (i % 4)
            1:       void'(issue_cfg(OP_CFG_WRITE, core, 8, TOP_REG_SCRATCH, 32'h5A5A_0000 + 32'(offset),
                                     RSP_CFG_ACK, 0, 0));
            2:       void'(issue_cfg(OP_CFG_READ, core, 8, TOP_REG_SCRATCH, 0, RSP_CFG_DATA, 0, 0));
            default: void'(issue_cfg(OP_CFG_READ, core, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
          endcase
        end
      end
      cycles(backed_up ? 40 + 6 * (offset - 10) : offset);

      apply_reset(16);
      for (int l = 0; l < link_count; l++) rsp_withhold[l] = 0;
      wait_credits();
      seen = responses_seen;
      cycles(40);
      if (responses_seen != seen)
        fail($sformatf("%0d responses after a reset at offset %0d, with nothing sent", responses_seen - seen, offset));
      cfg_expect(9, OP_CFG_READ, 8, TOP_REG_SCRATCH, 0, RSP_CFG_DATA, 1, 32'h0);

      link = offset % LINKS;
      rsp_withhold[link] = 1;
      for (int i = 0; i < 32; i++)
        void'(issue_cfg(OP_CFG_READ, 8 * link + i % 8, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
      cycles(80);
      rsp_withhold[link] = 0;
      drain();
    end
  endtask

  // Every bank gets a broadcast for a line that 28 cores still hold, so that
  // finds, misses and completions crowd all four snoop response links, and
  // a recall whose ACK core 5 sends about when rst_n falls. The mesh keeps
  // sending for LAG cycles after rst_n falls, so that replies also reach
  // the block while its reset is on its way. A reply from before the reset
  // that still reached a bank would show afterwards as a record, a region
  // counter or an open entry in an empty filter, which the model checks.
  task automatic reset_during_replies(int offset, int lag);
    logic [39:0] shared_line [BANKS];
    logic [39:0] owned_line  [BANKS];
    string       where = $sformatf("replies in flight at reset, offset %0d", offset);

    // lines shared by all cores but 0, 8, 16 and 24
    for (int b = 0; b < bank_count; b++) begin
      shared_line[b] = line_addr(b, 8'h90 + b, 29'h0400_0000);
      owned_line[b]  = line_addr(b, 8'hA0 + b, 29'h0500_0000);
      for (int c = 0; c < core_count; c++)
        if (c % 8 != 0) void'(issue(OP_RD_SHARED, c, shared_line[b]));
    end
    drain();

    // Eight more lines drop the shared line from its set, and eight owned
    // lines fill the other set.
    for (int b = 0; b < bank_count; b++)
      for (int i = 0; i < 8; i++) begin
        void'(issue(OP_RD_SHARED, 4, line_addr(b, 8'h90 + b, 29'h0400_0004 + 29'(4 * i))));
        void'(issue(OP_RD_UNIQUE, 5, line_addr(b, 8'hA0 + b, 29'h0500_0000 + 29'(4 * i))));
      end
    drain();

    // broadcasts and recalls
    for (int c = 0; c < core_count; c++) reply_delay[c] = 1 + c % 7;
    ack_delay[5] = offset;
    for (int b = 0; b < bank_count; b++) begin
      void'(issue(OP_RD_SHARED, 8 * (b % 4), shared_line[b]));
      void'(issue(OP_RD_UNIQUE, 5, line_addr(b, 8'hA0 + b, 29'h0500_0020)));
    end
    cycles(offset);

    directed_mode = 1;
    apply_reset(16, lag);
    for (int c = 0; c < core_count; c++) begin
      reply_delay[c] = 1;
      ack_delay[c]   = 3;
    end
    wait_credits();
    cycles(40);

    // plain misses of an empty filter
    for (int b = 0; b < bank_count; b++) begin
      void'(issue(OP_RD_UNIQUE, 8 * (b % 4) + 1, shared_line[b]));
      void'(issue(OP_RD_SHARED, 8 * (b % 4) + 2, line_addr(b, 8'h90 + b, 29'h0400_0100)));
      void'(issue(OP_RD_SHARED, 8 * (b % 4) + 3, owned_line[b]));
    end
    quiet(where);
    directed_mode = 0;
    model_checks  = 0;
    check_rest_credits();
  endtask

  // ---------------------------------------------------------------- reset corners
  // The first 8 credit pulses of each channel after a reset must be the
  // initial credits, returned one a cycle once the sweep has ended, and the
  // first queued request of each link must leave in its first credit cycle.
  // The mesh end returns its first response and snoop credits in the 16th
  // cycle after rst_n rises, the first that the block takes, whichever end
  // left reset first.
  task automatic check_initial_credits(string where);
    while (since_rise < 300 && !in_reset) @(tick);
    for (int l = 0; l < link_count; l++) begin
      if (first_rsp_credit[l] != 16 || first_snp_credit[l] != 16)
        fail($sformatf("%s: link %0d: mesh returned its first response and snoop credits %0d and %0d cycles after rst_n rose, expected 16",
                       where, l, first_rsp_credit[l], first_snp_credit[l]));
      if (req_credit_at[l].size() != 8 || srp_credit_at[l].size() != 8) begin
        fail($sformatf("%s: link %0d: %0d request and %0d snoop response credits within 300 cycles of reset, expected 8 each",
                       where, l, req_credit_at[l].size(), srp_credit_at[l].size()));
        continue;
      end
      if (req_credit_at[l][7] - req_credit_at[l][0] != 7 || srp_credit_at[l][7] - srp_credit_at[l][0] != 7)
        fail($sformatf("%s: link %0d: initial credits spread over %0d request and %0d snoop response cycles, expected 8",
                       where, l, req_credit_at[l][7] - req_credit_at[l][0] + 1,
                       srp_credit_at[l][7] - srp_credit_at[l][0] + 1));
      if (req_credit_at[l][7] - rst_rose_at > 300 || srp_credit_at[l][7] - rst_rose_at > 300)
        fail($sformatf("%s: link %0d: last initial credit more than 300 cycles after rst_n rose", where, l));
      if (first_request_at[l] != req_credit_at[l][0])
        fail($sformatf("%s: link %0d: first request left in cycle %0d, first credit came in cycle %0d",
                       where, l, first_request_at[l], req_credit_at[l][0]));
    end
  endtask

  // Runs after each reset from the release of the mesh end. Every link
  // queues its first requests at once, so that the first leaves with the
  // first credit. Link 3 reads SCRATCH, which the reset must have cleared.
  // Each bank gets a RD_UNIQUE for a line that another core owned before
  // the reset, and a RD_SHARED for a line of the random pool, so that a
  // record left over would show as a snoop. The lookups then walk all eight
  // banks through shares, an invalidation, a forward and an eviction, one
  // lookup per line in each step, and the model compares every outcome
  // against an empty filter.
  task automatic reset_followup(string where, int round);
    logic [39:0] line [BANKS];

    // first accesses
    for (int l = 0; l < link_count; l++) begin
      int core = 8 * l + 1 + round % 7;
      if (l == 3) void'(issue_cfg(OP_CFG_READ, 24, 8, TOP_REG_SCRATCH, 0, RSP_CFG_DATA, 1, 32'h0));
      void'(issue(OP_RD_UNIQUE, core, line_addr(2 * l, 8'h50 + 2 * l, 29'h0600_0000)));
      void'(issue(OP_RD_UNIQUE, core, line_addr(2 * l + 1, 8'h51 + 2 * l, 29'h0600_0000)));
      void'(issue(OP_RD_SHARED, core, line_addr(2 * l + pick(2), pick(16), 29'h80 + 29'(pick(10)))));
    end
    quiet({where, ", first accesses"});
    check_initial_credits(where);

    // one lookup per line and step
    for (int b = 0; b < bank_count; b++) line[b] = line_addr(b, 8'h60 + b, 29'h0700_0000);
    for (int step = 0; step < 5; step++) begin
      for (int b = 0; b < bank_count; b++) begin
        int link = b % LINKS;
        case (step)
          0: void'(issue(OP_RD_SHARED,   8 * link + 3, line[b]));
          1: void'(issue(OP_RD_SHARED,   8 * ((link + 1) % LINKS) + 4, line[b]));
          2: void'(issue(OP_RD_UNIQUE,   8 * ((link + 2) % LINKS) + 5, line[b]));
          3: void'(issue(OP_RD_SHARED,   8 * link + 3, line[b]));
          4: void'(issue(OP_EVICT_CLEAN, 8 * link + 3, line[b]));
        endcase
      end
      quiet($sformatf("%s, step %0d", where, step));
    end
    check_rest_credits();
    directed_mode = 0;
    model_checks  = 0;
  endtask

  // Brings the block into an arbitrary state with random traffic on the
  // pool, leaves it in flight or drains it, and resets from there.
  task automatic reset_from_traffic(logic [39:0] pool[$], bit busy, int round, int length,
                                    int entry, int exit);
    longint unused;
    cfg_expect(8 * (round % LINKS), OP_CFG_WRITE, 8, TOP_REG_SCRATCH, 32'hC0DE_0000 + 32'(round), RSP_CFG_ACK, 0, 0);
    random_traffic(pool, 150 + pick(300), 3, unused, 0, 1);
    if (!busy) drain();
    directed_mode = 1;
    link_reset(length, entry, exit);
  endtask

  // rst_n at its minimum of 16 cycles, from idle and from traffic, against
  // each placement of the mesh end's reset, once more during the
  // initialization sweep, and in each cycle of a burst of lookups through
  // the block. Link 2 has one response credit and link 3 one snoop credit,
  // which the mesh returns in the first cycle that the block takes them, so
  // that a lost credit stops the link.
  task automatic test_reset_min();
    logic [39:0] pool[$];
    longint      unused;
    string       shapes [6] = '{"together", "mesh inside", "mesh around", "mesh early", "mesh late",
                                "in initialization"};
    string       state  [2] = '{"idle", "in traffic"};

    rsp_capacity[2] = 1;
    snp_capacity[3] = 1;
    link_reset(16);
    wait_credits();
    for (int n = 0; n < 300; n++) pool.push_back(line_addr(pick(8), pick(16), 29'h80 + 29'(pick(10))));

    for (int round = 0; round < 24; round++) begin
      int    shape = round % 6;
      bit    busy  = (round / 6) % 2 == 1;
      int    entry = 0;
      int    exit  = 0;
      string where;

      case (shape)
        1: begin
          entry = 1 + pick(6);
          exit  = -(1 + pick(8));
        end
        2: begin
          entry = -(1 + pick(8));
          exit  = 1 + pick(8);
        end
        3: begin
          entry = -(1 + pick(8));
          exit  = -(1 + pick(8));
        end
        4: begin
          entry = 1 + pick(8);
          exit  = 1 + pick(8);
        end
        default: ;
      endcase
      where = $sformatf("reset %0d, %s, %s, mesh %0d and %0d cycles", round, state[busy],
                        shapes[shape], entry, exit);
      $display("%s", where);

      reset_from_traffic(pool, busy, round, 16, entry, exit);
      if (shape == 5) begin
        cycles(20 + pick(230));
        link_reset(16);
      end
      reset_followup(where, round);
    end

    // rst_n falling in each cycle of a burst of lookups through the block
    for (int offset = 0; offset < 24; offset++) begin
      string where = $sformatf("reset %0d cycles after a burst of lookups", offset);
      $display("%s", where);
      random_traffic(pool, 100, 3, unused, 0, 1);
      drain();
      for (int l = 0; l < link_count; l++)
        for (int tries = 0; tries < 12 && req_queue[l].size() < 3; tries++)
          void'(random_access(8 * l + pick(8), pool[pick(pool.size())]));
      cycles(offset);
      directed_mode = 1;
      link_reset(16);
      reset_followup(where, 24 + offset);
    end

    $display("FIGURE reset_min_shortest_cycles %0d", shortest_reset);
    if (shortest_reset != 16) fail($sformatf("shortest reset was %0d cycles, the case needs 16", shortest_reset));
    random_traffic(pool, 400, 3, unused, 0, 1);
    sweep(64);
    final_checks();
  endtask

  // The mesh end leaves reset at every skew from 8 cycles before rst_n rises
  // to 8 cycles after, and then at random skews in that range. Its reset
  // starts up to 8 cycles either side of rst_n falling, so that a late mesh
  // still sends into the block in reset, and rst_n is mostly at its minimum.
  task automatic test_reset_skew();
    logic [39:0] pool[$];
    longint      unused;
    string       state [2] = '{"idle", "in traffic"};

    rsp_capacity[2] = 1;
    snp_capacity[3] = 1;
    link_reset(16);
    wait_credits();
    for (int n = 0; n < 300; n++) pool.push_back(line_addr(pick(8), pick(16), 29'h80 + 29'(pick(10))));

    for (int round = 0; round < 34; round++) begin
      int    length = round % 3 == 2 ? 16 + pick(9) : 16;
      int    exit   = round < 17 ? round - 8 : pick(17) - 8;
      int    entry  = pick(17) - 8;
      bit    busy   = round % 4 != 3;
      string where;

      if (entry > length + exit - 2) entry = length + exit - 2;
      where = $sformatf("reset %0d, %s, rst_n %0d cycles, mesh entry %0d, release %0d", round,
                        state[busy], length, entry, exit);
      $display("%s", where);
      reset_from_traffic(pool, busy, round, length, entry, exit);
      reset_followup(where, round);
    end

    $display("FIGURE reset_skew_block_first_cycles %0d", block_first_skew);
    $display("FIGURE reset_skew_mesh_first_cycles %0d", mesh_first_skew);
    if (block_first_skew != 8 || mesh_first_skew != 8)
      fail($sformatf("largest skews reached were %0d and %0d cycles, the case needs 8 each way",
                     block_first_skew, mesh_first_skew));
    random_traffic(pool, 400, 3, unused, 0, 1);
    sweep(64);
    final_checks();
  endtask

  // ---------------------------------------------------------------- configuration
  task automatic cfg_expect(int core, logic [3:0] opcode, int target, int regidx, logic [31:0] wdata,
                            logic [3:0] expect_op, bit check_data, logic [31:0] expect_data);
    if (!issue_cfg(opcode, core, target, regidx, wdata, expect_op, check_data, expect_data))
      fail("no free txn for a configuration packet");
    drain();
  endtask

  function automatic logic [31:0] cfg_read_value(int core);
    int t = next_txn[core] == 0 ? 255 : next_txn[core] - 1;
    return txns[core][t].expect_data;
  endfunction

  task automatic cfg_read(int core, int target, int regidx, output logic [31:0] value);
    cfg_expect(core, OP_CFG_READ, target, regidx, 0, RSP_CFG_DATA, 0, 0);
    value = cfg_read_value(core);
  endtask

  task automatic send_raw(int core, logic [3:0] opcode, logic [39:0] addr);
    request_t r;
    int       t = free_txn(core);
    r = '{opcode: opcode, core: core, txn: t, addr: addr, target: 0, regidx: 0, wdata: 0,
          expect_op: RSP_ERROR, check_data: 0, expect_data: 0, timed: 0};
    txns[core][t] = '{default: 0};
    txns[core][t].open   = 1;
    txns[core][t].opcode = opcode;
    txns[core][t].addr   = addr;
    txns[core][t].link   = link_of(core);
    txns[core][t].blocking_tag = -1;
    open_txns++;
    req_queue[link_of(core)].push_back(r);
    drain();
  endtask

  // The memory models read the same fault file (+sram_faults=FILE in
  // tests/cases). Each line names one macro of one bank (4 way3, or 0 repl),
  // and BIST of that bank must report it. The models place themselves by
  // bank and way and fail the run where they cannot, so a fault named here
  // is never silently left out of a netlist.
  function automatic void load_faults();
    string file;
    string text;
    string first;
    string macro;
    int    fd;
    int    word;
    int    bit_index;
    int    level;
    int    bank;
    int    way;

    faulty_banks = '0;
    for (int b = 0; b < bank_count; b++) faulty_macros[b] = '0;
    if (!$value$plusargs("sram_faults=%s", file)) return;
    fd = $fopen({"tests/cases/", file}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open tests/cases/%s", file));
      return;
    end
    while ($fgets(text, fd)) begin
      first = "";
      if ($sscanf(text, "%s", first) < 1 || first.len() == 0 || first.substr(0, 0) == "#") continue;
      way = -1;
      if ($sscanf(text, "%d %s %h %d %d", bank, macro, word, bit_index, level) != 5)
        bank = -1;
      else if (macro == "repl")
        way = WAYS;
      else if (macro.len() == 4 && macro.substr(0, 2) == "way" && macro[3] >= "0" && macro[3] <= "7")
        way = int'(macro[3] - "0");
      if (bank >= 0 && bank < BANKS && way >= 0)
        faulty_macros[bank][way] = 1'b1;
      else
        fail($sformatf("%s: %s names no macro of a bank", file, text));
    end
    $fclose(fd);
    for (int b = 0; b < bank_count; b++) faulty_banks[b] = |faulty_macros[b];
    $display("memory faults in banks %b", faulty_banks);
  endfunction

  // bank BIST_STATUS once BIST has ended
  function automatic logic [31:0] bist_done_status(int bank);
    return {19'b0, faulty_macros[bank], 1'b0, faulty_banks[bank], 2'b10};
  endfunction

  // BIST is started on all eight banks at once, on an empty filter. Each
  // bank must show busy in the top BIST_STATUS, then done in its own, with
  // exactly the faults that the memory models inject.
  task automatic bist_all_banks();
    logic [31:0] value;
    logic [7:0]  busy_seen = '0;
    int          polls = 0;

    for (int b = 0; b < bank_count; b++)
      void'(issue_cfg(OP_CFG_WRITE, 8 * (b % 4) + 2 + b / 4, b, BANK_REG_BIST, 32'h1, RSP_CFG_ACK, 0, 0));
    drain();
    do begin
      cfg_read(16, 8, TOP_REG_BIST, value);
      busy_seen |= value[7:0];
      if ((value[15:8] & ~faulty_banks) != 0)
        fail($sformatf("top BIST_STATUS %h shows a failure in a bank without a fault", value));
      polls++;
      if (value[7:0] != 0) cycles(40);
    end while (value[7:0] != 0 && polls < 200);
    if (value[7:0] != 0) fail($sformatf("BIST did not finish on every bank, top BIST_STATUS %h", value));
    if (busy_seen != 8'hFF) fail($sformatf("top BIST_STATUS showed busy only for banks %b", busy_seen));
    for (int b = 0; b < bank_count; b++)
      cfg_expect(8 * ((b + 1) % 4) + 3, OP_CFG_READ, b, BANK_REG_STATUS, 0, RSP_CFG_DATA, 1, bist_done_status(b));
    cfg_expect(24, OP_CFG_READ, 8, TOP_REG_BIST, 0, RSP_CFG_DATA, 1, {16'h0, faulty_banks, 8'h0});
    $display("BIST: all banks done after %0d polls", polls);
  endtask

  // Every bank gets 320 reads of 16 lines, which carry its LOOKUPS counter
  // past bit 7, then one owned victim and one broadcast. The counters must
  // rise by exactly that much.
  task automatic count_all_banks();
    logic [31:0] lookups_before [BANKS];
    logic [31:0] bcasts_before  [BANKS];
    logic [31:0] recalls_before [BANKS];
    logic [31:0] value;
    int          readers[4] = '{2, 10, 18, 26};

    for (int b = 0; b < bank_count; b++) begin
      cfg_read(8 * (b % 4), b, BANK_REG_LOOKUPS, lookups_before[b]);
      cfg_read(8 * (b % 4), b, BANK_REG_BROADCASTS, bcasts_before[b]);
      cfg_read(8 * (b % 4), b, BANK_REG_RECALLS, recalls_before[b]);
    end

    // repeated reads
    for (int round = 0; round < 5; round++)
      for (int j = 0; j < 16; j++)
        for (int b = 0; b < bank_count; b++)
          foreach (readers[k]) begin
            while (req_queue[k].size() > 6 || !issue(OP_RD_SHARED, readers[k], line_addr(b, 8'hC0 + j, 29'h40)))
              @(tick);
          end

    // one owned victim and one broadcast per bank
    for (int b = 0; b < bank_count; b++) begin
      for (int i = 0; i < 9; i++)
        while (req_queue[0].size() > 6 || !issue(OP_RD_UNIQUE, 3, line_addr(b, 8'hE0, 29'h100 + 29'(4 * i))))
          @(tick);
      for (int i = 0; i < 10; i++)
        while (req_queue[1].size() > 6 || !issue(OP_RD_SHARED, 12, line_addr(b, 8'hE8, 29'h100 + 29'(4 * i))))
          @(tick);
    end
    drain();

    for (int b = 0; b < bank_count; b++) begin
      cfg_read(8 * (b % 4), b, BANK_REG_LOOKUPS, value);
      if (value - lookups_before[b] != 339)
        fail($sformatf("bank %0d LOOKUPS went from %0d to %0d, expected 339 more", b, lookups_before[b], value));
      cfg_read(8 * (b % 4), b, BANK_REG_BROADCASTS, value);
      if (value - bcasts_before[b] != 1)
        fail($sformatf("bank %0d BROADCASTS went from %0d to %0d, expected 1 more", b, bcasts_before[b], value));
      cfg_read(8 * (b % 4), b, BANK_REG_RECALLS, value);
      if (value - recalls_before[b] != 1)
        fail($sformatf("bank %0d RECALLS went from %0d to %0d, expected 1 more", b, recalls_before[b], value));
    end
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] start_count;
    logic [39:0] addr;
    int          bank = 5;
    longint      busy_seen;
    logic [31:0] recalls_before;
    logic [31:0] bcasts_before;

    load_faults();
    start_block();

    // identity and scratch
    cfg_expect(0, OP_CFG_READ, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE);
    cfg_expect(9, OP_CFG_WRITE, 8, TOP_REG_SCRATCH, 32'hA5C3_0F96, RSP_CFG_ACK, 0, 0);
    cfg_expect(18, OP_CFG_READ, 8, TOP_REG_SCRATCH, 0, RSP_CFG_DATA, 1, 32'hA5C3_0F96);
    cfg_expect(27, OP_CFG_READ, 8, TOP_REG_BIST, 0, RSP_CFG_DATA, 1, 32'h0);
    for (int b = 0; b < bank_count; b++) begin
      cfg_expect(8 * (b % 4), OP_CFG_READ, b, BANK_REG_ID, 0, RSP_CFG_DATA, 1, BANK_ID_VALUE);
      cfg_expect(8 * (b % 4) + 1, OP_CFG_READ, b, BANK_REG_STATUS, 0, RSP_CFG_DATA, 1, 32'h0);
    end

    bist_all_banks();
    count_all_banks();

    // errors
    cfg_expect(1, OP_CFG_WRITE, 8, TOP_REG_ID, 32'h1, RSP_ERROR, 0, 0);
    cfg_expect(2, OP_CFG_WRITE, 3, BANK_REG_ID, 32'h1, RSP_ERROR, 0, 0);
    cfg_expect(3, OP_CFG_WRITE, 3, BANK_REG_LOOKUPS, 32'h1, RSP_ERROR, 0, 0);
    cfg_expect(4, OP_CFG_READ, 8, 7, 0, RSP_ERROR, 0, 0);
    cfg_expect(5, OP_CFG_READ, 2, 9, 0, RSP_ERROR, 0, 0);
    cfg_expect(10, OP_CFG_READ, 9, 0, 0, RSP_ERROR, 0, 0);
    cfg_expect(11, OP_CFG_WRITE, 15, 1, 32'h1, RSP_ERROR, 0, 0);
    send_raw(12, 4'd0, line_addr(1, 3, 29'h9));
    send_raw(13, 4'd6, line_addr(2, 3, 29'h9));
    send_raw(20, 4'd15, line_addr(7, 3, 29'h9));

    // Top and bank register reads pile up behind withheld response credits
    // on every link, and each must be answered exactly once when the
    // credits return.
    for (int l = 0; l < link_count; l++) rsp_withhold[l] = 1;
    for (int i = 0; i < 40; i++)
      for (int l = 0; l < link_count; l++)
        case (i % 4)
          0:       void'(issue_cfg(OP_CFG_READ, 8 * l + i % 8, 8, TOP_REG_SCRATCH, 0, RSP_CFG_DATA, 1, 32'hA5C3_0F96));
          1:       void'(issue_cfg(OP_CFG_READ, 8 * l + i % 8, (l + i) % 8, BANK_REG_ID, 0, RSP_CFG_DATA, 1,
                                   BANK_ID_VALUE));
          default: void'(issue_cfg(OP_CFG_READ, 8 * l + i % 8, 8, TOP_REG_ID, 0, RSP_CFG_DATA, 1, TOP_ID_VALUE));
        endcase
    cycles(120);
    for (int l = 0; l < link_count; l++) rsp_withhold[l] = 0;
    drain();

    // lookup, broadcast and recall counters of one bank
    cfg_read(0, bank, BANK_REG_LOOKUPS, start_count);
    for (int i = 0; i < 5; i++) begin
      void'(issue(OP_RD_SHARED, 1, line_addr(bank, 20 + i, 29'h11)));
      drain();
    end
    cfg_read(0, bank, BANK_REG_LOOKUPS, value);
    if (value - start_count != 5) fail($sformatf("bank %0d LOOKUPS rose by %0d for 5 lookups", bank, value - start_count));

    // owned victim and a broadcast in set 30 of the bank
    cfg_read(0, bank, BANK_REG_RECALLS, recalls_before);
    cfg_read(0, bank, BANK_REG_BROADCASTS, bcasts_before);
    for (int i = 0; i < 9; i++) begin
      void'(issue(OP_RD_UNIQUE, 17, line_addr(bank, 30, 29'h20 + 29'(4 * i))));
      drain();
    end
    cfg_read(0, bank, BANK_REG_RECALLS, value);
    if (value != recalls_before + 1)
      fail($sformatf("bank %0d RECALLS went from %0d to %0d after one owned victim", bank, recalls_before, value));
    for (int i = 0; i < 9; i++) begin
      void'(issue(OP_RD_SHARED, 18, line_addr(bank, 31, 29'h20 + 29'(4 * i))));
      drain();
    end
    void'(issue(OP_RD_SHARED, 19, line_addr(bank, 31, 29'h80)));
    drain();
    cfg_read(0, bank, BANK_REG_BROADCASTS, value);
    if (value != bcasts_before + 1)
      fail($sformatf("bank %0d BROADCASTS went from %0d to %0d after one broadcast", bank, bcasts_before, value));

    // BIST start while a recall waits for its writeback
    ack_delay[17] = 400;
    void'(issue(OP_RD_UNIQUE, 17, line_addr(bank, 30, 29'h20 + 29'(4 * 9))));
    cycles(60);
    cfg_expect(9, OP_CFG_WRITE, bank, BANK_REG_BIST, 32'h1, RSP_CFG_BUSY, 0, 0);
    cfg_read(9, bank, BANK_REG_STATUS, value);
    if (value[0]) fail("BIST runs after CFG_BUSY");
    drain();
    ack_delay[17] = 3;

    // BIST on the idle bank. The cores drop their lines of the bank first,
    // since BIST erases the filter.
    for (int c = 0; c < core_count; c++) begin
      logic [39:0] gone[$];
      foreach (lines[c][a])
        if (int'(bank_of(a)) == bank) gone.push_back(a);
      foreach (gone[i]) lines[c].delete(gone[i]);
    end
    cfg_expect(9, OP_CFG_WRITE, bank, BANK_REG_BIST, 32'h1, RSP_CFG_ACK, 0, 0);
    addr = line_addr(bank, 31, 29'h20);
    void'(issue(OP_RD_UNIQUE, 25, addr));
    busy_seen = -1;
    for (int poll = 0; poll < 200; poll++) begin
      cfg_read(16, 8, TOP_REG_BIST, value);
      if (value[bank]) busy_seen = cycle;
      if (!value[bank]) break;
      cycles(20);
    end
    if (busy_seen < 0) fail("top BIST_STATUS never showed the bank busy");
    if (value[bank]) fail("BIST did not finish");
    if (value[8 + bank] != faulty_banks[bank])
      fail($sformatf("top BIST_STATUS %h, failure bit of bank %0d should be %0d", value, bank, faulty_banks[bank]));
    cfg_read(16, bank, BANK_REG_STATUS, value);
    if (value != bist_done_status(bank))
      fail($sformatf("bank BIST_STATUS %h after BIST, expected %h", value, bist_done_status(bank)));
    drain();
    if (txns[25][next_txn[25] == 0 ? 255 : next_txn[25] - 1].snoops != 0 ||
        txns[25][next_txn[25] == 0 ? 255 : next_txn[25] - 1].bcast)
      fail("lookup after BIST found a record or a counter, the filter was not erased");
    $display("BIST: bank %0d busy until cycle %0d", bank, busy_seen);

    // a miss in the region that had a drop must not broadcast after BIST
    void'(issue(OP_RD_SHARED, 26, line_addr(bank, 31, 29'h180)));
    drain();
    if (txns[26][next_txn[26] == 0 ? 255 : next_txn[26] - 1].bcast)
      fail("region counter survived BIST");
    sweep(32);
    final_checks();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  function automatic logic [3:0] op_code(string word);
    case (word)
      "rd":    return OP_RD_SHARED;
      "wr":    return OP_RD_UNIQUE;
      "ec":    return OP_EVICT_CLEAN;
      "ed":    return OP_EVICT_DIRTY;
      default: return 4'd0;
    endcase
  endfunction

  // Waits until no transaction, snoop or reply is in flight and the block has
  // had time to write its last find, then compares the events of the step
  // with the model.
  task automatic quiet(string where);
    int still = 0;
    int waited = 0;
    while (still < 24 && waited < 20000) begin
      @(tick);
      waited++;
      still = mesh_idle() ? still + 1 : 0;
    end
    if (still < 24) begin
      fail($sformatf("%s: traffic did not settle", where));
      report_open();
    end
    if (model_checks) compare_model(where);
    observed.delete();
    model.predicted.delete();
    snoop_order = 0;
  endtask

  function automatic void compare_model(string where);
    int counts[string];
    int shown = 0;
    if (!model.exact) begin
      fail($sformatf("%s: model lost the order: %s", where, model.lost_reason));
      return;
    end
    foreach (model.predicted[i]) counts[model.predicted[i]] = (counts.exists(model.predicted[i]) ? counts[model.predicted[i]] : 0) + 1;
    foreach (observed[i]) counts[observed[i]] = (counts.exists(observed[i]) ? counts[observed[i]] : 0) - 1;
    foreach (counts[key])
      if (counts[key] != 0) begin
        if (shown == 0) fail($sformatf("%s: block and model differ", where));
        if (shown < 12) $display("  %s: %s", counts[key] > 0 ? "expected, not seen" : "seen, not expected", key);
        shown++;
      end
    if (!model.idle()) fail($sformatf("%s: model still has open entries", where));
    if (snoop_order) compare_order(where);
  endfunction

  // Stream of a snoop event (bank times LINKS plus link), or -1 for a response
  function automatic int snoop_stream(string text);
    logic [39:0] addr;
    int          opcode;
    int          core;
    int          t;
    int          target;

    if (text.substr(0, 5) == "snoop ") begin
      if ($sscanf(text, "snoop opcode %d addr %h core %d txn %d to %d", opcode, addr, core, t, target) == 5)
        return int'(bank_of(addr)) * LINKS + link_of(target);
    end else if (text.substr(0, 6) == "recall ") begin
      if ($sscanf(text, "recall addr %h to %d", addr, target) == 2)
        return int'(bank_of(addr)) * LINKS + link_of(target);
    end else if (text.substr(0, 9) == "broadcast ") begin
      if ($sscanf(text, "broadcast opcode %d addr %h link %d", opcode, addr, target) == 3)
        return int'(bank_of(addr)) * LINKS + target;
    end else begin
      return -1;
    end
    fail($sformatf("cannot read the bank and link of %s", text));
    return -1;
  endfunction

  // The model forms the snoops of a bank in the order of its lookups. That is
  // the bank's own order only while every lookup of the step comes in on one
  // link, so a case asks for this check with inorder.
  function automatic void compare_order(string where);
    string expected [BANKS * LINKS][$];
    string seen     [BANKS * LINKS][$];
    int    stream;

    foreach (model.predicted[i]) begin
      stream = snoop_stream(model.predicted[i]);
      if (stream >= 0) expected[stream].push_back(model.predicted[i]);
    end
    foreach (observed[i]) begin
      stream = snoop_stream(observed[i]);
      if (stream >= 0) seen[stream].push_back(observed[i]);
    end

    for (int s = 0; s < bank_count * link_count; s++)
      for (int i = 0; i < expected[s].size() || i < seen[s].size(); i++)
        if (i >= expected[s].size() || i >= seen[s].size() || expected[s][i] != seen[s][i]) begin
          fail($sformatf("%s: bank %0d link %0d: snoop %0d is %s, model formed %s", where, s / LINKS, s % LINKS, i,
                         i < seen[s].size() ? seen[s][i] : "missing",
                         i < expected[s].size() ? expected[s][i] : "none"));
          break;
        end
  endfunction

  function automatic bit unanswered(int core);
    for (int t = 0; t < 256; t++)
      if (txns[core][t].open && !txns[core][t].rsp_arrived) return 1;
    return 0;
  endfunction

  task automatic wait_for(int core, bit for_reply, longint since, string label);
    int waited;
    waited = 0;
    while ((for_reply ? reply_sent_at[core] : snoop_delivered_at[core]) <= since && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("timed out waiting for %s", label));
  endtask

  // Releases the kept replies of the bank's oldest open entry. Once its last
  // reply has left the mesh, the bank must form exactly one response within
  // WINDOW cycles, DELAY cycles after that reply, and open exactly one entry.
  task automatic retire_entry(int bank, int delay, int window, string where);
    int     tag = -1;
    int     serial = 0;
    int     waited = 0;
    longint last;

    foreach (opens[t])
      if (t >= 0 && t / 32 == bank && (tag < 0 || opens[t].serial < serial)) begin
        tag    = t;
        serial = opens[t].serial;
      end
    if (tag < 0) begin
      fail($sformatf("%s: bank %0d has no open entry to retire", where, bank));
      return;
    end
    watch_bank     = bank;
    watch_opened   = 0;
    watch_cycles.delete();
    watch_names.delete();
    reply_released[tag] = 1;
    for (int l = 0; l < link_count; l++)
      for (int i = 0; i < srp_queue[l].size(); i++)
        if (int'(srp_queue[l][i].data[16:9]) == tag && srp_queue[l][i].ready == KEPT) srp_queue[l][i].ready = cycle;

    while (opens.exists(tag) && opens[tag].serial == serial && waited < 400) begin
      @(tick);
      waited++;
    end
    if (opens.exists(tag) && opens[tag].serial == serial) begin
      fail($sformatf("%s: entry %h of bank %0d did not retire at the mesh", where, tag, bank));
      watch_bank = -1;
      return;
    end
    last = retired_at[tag];
    while (cycle < last + window) @(tick);
    watch_bank = -1;

    if (watch_cycles.size() != 1 || watch_cycles[0] != last + delay || watch_opened != 1) begin
      fail($sformatf("%s: entry %h retired in cycle %0d, bank %0d then formed %0d responses and opened %0d entries, expected one of each %0d cycles later",
                     where, tag, last, bank, watch_cycles.size(), watch_opened, delay));
      foreach (watch_cycles[i]) $display("  response %s, %0d cycles after the reply", watch_names[i], watch_cycles[i] - last);
    end else begin
      $display("%s: entry %h retired in cycle %0d, response %s %0d cycles later", where, tag, last, watch_names[0],
               watch_cycles[0] - last);
    end
  endtask

  // ---------------------------------------------------------------- snoop bound
  // The streams of the sustained workload, each over ROUND lines, with
  // RD_UNIQUE from cores 8k and 8k + 1 in alternate rounds. From the second
  // round on every lookup forwards the line from the other core.
  function automatic void snoop_step(int k, longint position, int round_lines);
    int core = 8 * k + int'((position / round_lines) % 2);
    if (!issue(OP_RD_UNIQUE, core, stream_line(k, position % round_lines)))
      fail($sformatf("snoop bound: core %0d could not issue at position %0d", core, position));
  endfunction

  task automatic snoop_bound(int round_lines, int window, real low, real high, int credits, int loop,
                             string where);
    longint position [LINKS];
    longint start_sent;
    longint start_cycle;
    longint most = 0;
    int     busiest = 0;
    real    rate;
    real    limit;

    // two warm-up rounds
    for (int k = 0; k < link_count; k++) position[k] = 0;
    while (position[0] < 2 * round_lines || position[1] < 2 * round_lines ||
           position[2] < 2 * round_lines || position[3] < 2 * round_lines) begin
      for (int k = 0; k < link_count; k++)
        while (req_queue[k].size() < 3) begin
          snoop_step(k, position[k], round_lines);
          position[k]++;
        end
      @(tick);
    end

    // window
    for (int b = 0; b < bank_count; b++) bank_snoops[b] = 0;
    count_snoops = 1;
    start_sent   = sent_lookups;
    start_cycle  = cycle;
    for (int n = 0; n < window; n++) begin
      for (int k = 0; k < link_count; k++)
        while (req_queue[k].size() < 3) begin
          snoop_step(k, position[k], round_lines);
          position[k]++;
        end
      @(tick);
    end
    count_snoops = 0;
    rate  = real'(sent_lookups - start_sent) / real'(cycle - start_cycle);
    limit = real'(credits) / real'(loop) * real'(cycle - start_cycle) + real'(credits);
    for (int b = 0; b < bank_count; b++)
      if (bank_snoops[b] > most) begin
        most    = bank_snoops[b];
        busiest = b;
      end
    $display("FIGURE snoop_bound_lookups_per_cycle %0.3f", rate);
    $display("FIGURE snoop_bound_bank_snoops_per_cycle %0.4f", real'(most) / real'(cycle - start_cycle));
    if (rate < low || rate > high)
      fail($sformatf("%s: %0.3f lookups a cycle, expected %0.3f to %0.3f", where, rate, low, high));
    if (real'(most) > limit)
      fail($sformatf("%s: bank %0d sent %0d snoops in %0d cycles, limit %0.1f", where, busiest, most,
                     cycle - start_cycle, limit));
  endtask

  // Case files hold one command a line. CORE and BANK are decimal, SET and
  // TAG hex, and a line is named by BANK SET TAG. A request command waits
  // until the block is quiet and compares the step with the model, while
  // send only queues the request.
  //   reset                          reset the block, the mesh and the model
  //   rd|wr|ec|ed CORE BANK SET TAG  RD_SHARED, RD_UNIQUE, EVICT_CLEAN, EVICT_DIRTY
  //   send OP CORE BANK SET TAG      queue OP (rd, wr, ec, ed) without waiting
  //   fill CORE BANK SET TAG N       N RD_SHARED of TAG, TAG+4, ... one at a time
  //   stream OP CORE BANK SET TAG N  queue N of OP to TAG, TAG+4, ... without waiting
  //   share BANK SET TAG FIRST LAST  queue RD_SHARED of the line from cores FIRST to LAST
  //   drop|dirty CORE BANK SET TAG   silent drop of a shared copy, write of an owned one
  //   wait N | quiet                 N cycles, or until nothing is in flight
  //   waitsnoop|waitreply CORE       until the core's next snoop or reply
  //   answered CORE N                every request of the core answered within N cycles
  //   ackdelay|replydelay CORE N     cycles before the core's recall ACK or broadcast reply
  //   snpdelay|rspdelay LINK N       cycles the mesh holds each snoop or response
  //   snplag LINK N                  the mesh returns each snoop credit N cycles after
  //                                  delivering the snoop, one a cycle (1 by default)
  //   snphold|rsphold LINK 1|0       hold back or return the mesh's snoop or response
  //                                  credits on LINK
  //   snpkeep LINK BANK 1|0          keep the snoops of BANK on LINK undelivered and
  //                                  uncredited while later snoops of other banks pass,
  //                                  or deliver them again in order
  //   replyhold 1|0                  keep every snoop reply in the mesh, or send them all
  //   ownmiss 1|0                    requesters answer their own broadcast MISS
  //   retire BANK DELAY WINDOW       send the kept replies of the bank's oldest open entry,
  //                                  then exactly one response and one new entry of the
  //                                  bank within WINDOW, DELAY cycles after the last reply
  //   waiting CORE N                 no request of the core answered for N cycles
  //   forget BANK                    every core drops its copies of the bank's lines
  //   snoopbound ROUND WINDOW LOW HIGH CREDITS LOOP
  //                                  snoop-bound streams, lookups a cycle from LOW to HIGH
  //                                  and at most CREDITS snoops every LOOP cycles a bank
  //   inorder                        until the next quiet, snoops of each bank and link
  //                                  must arrive in the model's order
  //   loose                          stop comparing with the model until reset
  //   expect counter BANK SET REGION N
  //   expect record BANK SET TAG STATE VECTOR
  //   expect victim BANK SET TAG
  //   cfgwr CORE TARGET REG VALUE ack|busy|error [CYCLES]
  //   cfgrd CORE TARGET REG VALUE value|any|error [CYCLES]
  //                                  CYCLES from request to response, where given
  task automatic run_case(string path);
    int          fd;
    string       text;
    string       word;
    string       arg;
    string       where;
    int          line_number = 0;
    int          n;
    int          core;
    int          bank;
    int          set;
    int          value;
    int          extra;
    logic [28:0] tag;
    logic [39:0] addr;
    logic [31:0] vector;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    $display("case %s", path);

    while ($fgets(text, fd)) begin
      line_number++;
      where = $sformatf("%s:%0d", path, line_number);
      word = "";
      n = $sscanf(text, "%s", word);
      if (n < 1 || word.len() == 0 || word.substr(0, 0) == "#") continue;

      case (word)
        "reset": begin
          for (int c = 0; c < core_count; c++) begin
            ack_delay[c]   = 3;
            reply_delay[c] = 1;
          end
          for (int l = 0; l < link_count; l++) begin
            rsp_delay[l] = 0;
            snp_delay[l] = 0;
            for (int b = 0; b < bank_count; b++) snp_keep[l][b] = 0;
          end
          start_block();
        end

        "rd", "wr", "ec", "ed": begin
          n = $sscanf(text, "%s %d %d %h %h", word, core, bank, set, tag);
          addr = line_addr(bank, set, tag);
          if (n != 5 || !issue(op_code(word), core, addr)) fail($sformatf("%s: cannot issue %s", where, text));
          quiet(where);
        end

        "send": begin
          n = $sscanf(text, "%s %s %d %d %h %h", word, arg, core, bank, set, tag);
          addr = line_addr(bank, set, tag);
          if (n != 6 || op_code(arg) == 0 || !issue(op_code(arg), core, addr))
            fail($sformatf("%s: cannot issue %s", where, text));
        end

        "fill": begin
          n = $sscanf(text, "%s %d %d %h %h %d", word, core, bank, set, tag, value);
          if (n != 6) fail($sformatf("%s: bad fill", where));
          for (int i = 0; i < value; i++) begin
            addr = line_addr(bank, set, tag + 29'(4 * i));
            if (!issue(OP_RD_SHARED, core, addr)) fail($sformatf("%s: cannot issue fill %0d", where, i));
            quiet(where);
          end
        end

        "stream": begin
          n = $sscanf(text, "%s %s %d %d %h %h %d", word, arg, core, bank, set, tag, value);
          if (n != 7 || op_code(arg) == 0) fail($sformatf("%s: bad stream", where));
          for (int i = 0; i < value; i++)
            if (!issue(op_code(arg), core, line_addr(bank, set, tag + 29'(4 * i))))
              fail($sformatf("%s: cannot issue stream %0d", where, i));
        end

        "share": begin
          n = $sscanf(text, "%s %d %h %h %d %d", word, bank, set, tag, core, extra);
          if (n != 6) fail($sformatf("%s: bad share", where));
          for (int c = core; c <= extra; c++)
            if (!issue(OP_RD_SHARED, c, line_addr(bank, set, tag)))
              fail($sformatf("%s: core %0d cannot share", where, c));
        end

        "drop", "dirty": begin
          line_t line;
          n = $sscanf(text, "%s %d %d %h %h", word, core, bank, set, tag);
          addr = line_addr(bank, set, tag);
          line = get_line(core, addr);
          if (word == "drop") begin
            if (line.state != CORE_S) fail($sformatf("%s: core %0d has no shared copy to drop", where, core));
            line.state = CORE_I;
          end else begin
            if (line.state != CORE_O) fail($sformatf("%s: core %0d does not own the line", where, core));
            line.dirty = 1;
          end
          lines[core][addr] = line;
        end

        "wait": begin
          void'($sscanf(text, "%s %d", word, value));
          cycles(value);
        end

        "quiet": quiet(where);

        "answered": begin
          int waited = 0;
          n = $sscanf(text, "%s %d %d", word, core, value);
          if (n != 3) fail($sformatf("%s: bad answered", where));
          while (unanswered(core) && waited < value) begin
            @(tick);
            waited++;
          end
          if (unanswered(core))
            fail($sformatf("%s: core %0d still waits for a response after %0d cycles", where, core, value));
        end

        "loose": model_checks = 0;

        "inorder": snoop_order = 1;

        // A hold given before reset stays in force through it, so the block
        // then starts with no snoop credits on that link.
        "snphold", "rsphold": begin
          n = $sscanf(text, "%s %d %d", word, extra, value);
          if (n != 3 || extra < 0 || extra >= link_count) fail($sformatf("%s: bad %s", where, word));
          else if (word == "snphold") snp_withhold[extra] = value != 0;
          else rsp_withhold[extra] = value != 0;
        end

        // The mesh end keeps every snoop of the link and delivers responses.
        "snpstall": begin
          n = $sscanf(text, "%s %d %d", word, extra, value);
          if (n != 3 || extra < 0 || extra >= link_count) fail($sformatf("%s: bad snpstall", where));
          else snp_stall[extra] = value != 0;
        end

        "snplag": begin
          n = $sscanf(text, "%s %d %d", word, extra, value);
          if (n != 3 || extra < 0 || extra >= link_count || value < 1) fail($sformatf("%s: bad snplag", where));
          else snp_lag[extra] = value;
        end

        "snpkeep": begin
          n = $sscanf(text, "%s %d %d %d", word, extra, bank, value);
          if (n != 4 || extra < 0 || extra >= link_count || bank < 0 || bank >= bank_count)
            fail($sformatf("%s: bad snpkeep", where));
          else snp_keep[extra][bank] = value != 0;
        end

        "replyhold": begin
          n = $sscanf(text, "%s %d", word, value);
          if (n != 2) fail($sformatf("%s: bad replyhold", where));
          reply_hold = value != 0;
          if (!reply_hold) begin
            reply_released.delete();
            for (int l = 0; l < link_count; l++)
              for (int i = 0; i < srp_queue[l].size(); i++)
                if (srp_queue[l][i].ready == KEPT) srp_queue[l][i].ready = cycle;
          end
        end

        "ownmiss": begin
          n = $sscanf(text, "%s %d", word, value);
          if (n != 2) fail($sformatf("%s: bad ownmiss", where));
          own_miss = value != 0;
        end

        "retire": begin
          n = $sscanf(text, "%s %d %d %d", word, bank, value, extra);
          if (n != 4 || bank < 0 || bank >= bank_count) fail($sformatf("%s: bad retire", where));
          else retire_entry(bank, value, extra, where);
        end

        "waiting": begin
          int open_list[$];
          n = $sscanf(text, "%s %d %d", word, core, value);
          if (n != 3) fail($sformatf("%s: bad waiting", where));
          for (int t = 0; t < 256; t++)
            if (txns[core][t].open && !txns[core][t].rsp_arrived) open_list.push_back(t);
          if (open_list.size() == 0) fail($sformatf("%s: core %0d has no request waiting", where, core));
          for (int waited = 0; waited <= value; waited++) begin
            bit answered_early = 0;
            foreach (open_list[i]) if (txns[core][open_list[i]].rsp_arrived) answered_early = 1;
            if (answered_early) begin
              fail($sformatf("%s: core %0d answered after %0d cycles, expected no response for %0d", where, core,
                             waited, value));
              break;
            end
            if (waited < value) @(tick);
          end
        end

        "forget": begin
          n = $sscanf(text, "%s %d", word, bank);
          if (n != 2) fail($sformatf("%s: bad forget", where));
          for (int c = 0; c < core_count; c++)
            foreach (lines[c][a])
              if (int'(bank_of(a)) == bank) begin
                lines[c][a].state = CORE_I;
                lines[c][a].dirty = 0;
              end
        end

        "snoopbound": begin
          real low;
          real high;
          int  credits;
          int  loop;
          n = $sscanf(text, "%s %d %d %f %f %d %d", word, value, extra, low, high, credits, loop);
          if (n != 7 || value <= 0 || loop <= 0) fail($sformatf("%s: bad snoopbound", where));
          else snoop_bound(value, extra, low, high, credits, loop, where);
        end

        "waitsnoop", "waitreply": begin
          longint now = cycle;
          void'($sscanf(text, "%s %d", word, core));
          wait_for(core, word == "waitreply", now, where);
        end

        "ackdelay", "replydelay": begin
          void'($sscanf(text, "%s %d %d", word, core, value));
          if (word == "ackdelay") ack_delay[core] = value;
          else                    reply_delay[core] = value;
        end

        "snpdelay", "rspdelay": begin
          void'($sscanf(text, "%s %d %d", word, core, value));
          if (word == "snpdelay") snp_delay[core] = value;
          else                    rsp_delay[core] = value;
        end

        "expect": begin
          string what;
          int    got;
          void'($sscanf(text, "%s %s", word, what));
          if (!model_checks || !model.exact) begin
            fail($sformatf("%s: expect needs an exact model", where));
          end else if (what == "counter") begin
            n = $sscanf(text, "%s %s %d %h %d %d", word, what, bank, set, extra, value);
            got = int'(model.counters[bank][set][extra]);
            if (n != 6 || got != value)
              fail($sformatf("%s: region counter is %0d, case expects %0d", where, got, value));
          end else if (what == "record") begin
            logic [31:0] got_vector;
            n = $sscanf(text, "%s %s %d %h %h %d %h", word, what, bank, set, tag, value, vector);
            model.record_of(line_addr(bank, set, tag), got, got_vector);
            if (n != 7 || got != value || got_vector != vector)
              fail($sformatf("%s: record is state %0d vector %h, case expects %0d %h", where, got, got_vector,
                             value, vector));
          end else if (what == "victim") begin
            n = $sscanf(text, "%s %s %d %h %h", word, what, bank, set, tag);
            addr = model.victim_of(line_addr(bank, set, 29'h0));
            if (n != 5 || addr != line_addr(bank, set, tag))
              fail($sformatf("%s: next victim is %h, case expects %h", where, addr, line_addr(bank, set, tag)));
          end else begin
            fail($sformatf("%s: unknown expectation %s", where, what));
          end
        end

        "cfgwr", "cfgrd": begin
          logic [3:0] expect_op;
          int         latency = 0;
          bit         done;
          arg = "";
          n = $sscanf(text, "%s %d %d %d %h %s %d", word, core, bank, extra, value, arg, latency);
          expect_op = arg == "busy" ? RSP_CFG_BUSY : arg == "error" ? RSP_ERROR :
                      word == "cfgrd" ? RSP_CFG_DATA : RSP_CFG_ACK;
          if (word == "cfgwr")
            done = issue_cfg(OP_CFG_WRITE, core, bank, extra, value, expect_op, 0, 0);
          else
            done = issue_cfg(OP_CFG_READ, core, bank, extra, 0, expect_op, arg == "value", value);
          if (!done) fail($sformatf("%s: cannot issue %s", where, text));
          else if (n == 7) txns[core][next_txn[core] == 0 ? 255 : next_txn[core] - 1].latency = latency;
        end

        default: fail($sformatf("%s: unknown command %s", where, word));
      endcase
    end
    $fclose(fd);
    quiet({path, ": end"});

    // A recall of a victim of the sweep can leave the block after the
    // sweep has drained, so the model waits for the block to settle again.
    model_checks = 0;
    sweep(64);
    quiet({path, ": sweep"});
    model_checks = directed_mode;
  endtask

  task automatic test_directed();
    int    fd;
    string text;
    string name;
    string only;
    int    count = 0;

    // +case=FILE runs one case of the list
    only = "";
    void'($value$plusargs("case=%s", only));

    fd = $fopen("tests/cases/directed.list", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/directed.list");
      return;
    end
    directed_mode = 1;
    model_checks  = 1;
    while ($fgets(text, fd)) begin
      name = "";
      if ($sscanf(text, "%s", name) < 1 || name.len() == 0 || name.substr(0, 0) == "#") continue;
      if (only.len() > 0 && only != name) continue;
      run_case({"tests/cases/", name});
      count++;
    end
    $fclose(fd);
    if (count == 0) fail("no directed cases listed");
    $display("directed: %0d cases", count);
    final_checks();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;

    core_count = CORES;
    link_count = LINKS;
    bank_count = BANKS;
    model = new();
    rst_n     = 0;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = '0;
    cycle_limit = 60000;
    credit_lag  = 1;
    void'($value$plusargs("snp_credit_lag=%d", credit_lag));
    if (credit_lag < 1) fail("snp_credit_lag must be 1 or more");
    init_bench();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0) rng_state = 1;
    idle_state = rng_state ^ 32'h5A5A_A5A5;
    if (idle_state == 0) idle_state = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_addr = '1;
    void'($value$plusargs("trace=%h", trace_addr));
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     test_workload();
      "virus":        test_virus();
      "latency":      test_latency();
      "random":       test_random(0);
      "hot":          test_random(1);
      "bcast":        test_bcast();
      "directed":     begin cycle_limit = 250000; test_directed(); end
      "reset":        test_reset();
      "reset_min":    begin cycle_limit = 120000; test_reset_min(); end
      "reset_skew":   begin cycle_limit = 120000; test_reset_skew(); end
      "backpressure": test_backpressure();
      "stall":        test_stall();
      "config":       test_config();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
