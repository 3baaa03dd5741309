// ============================================================================
// lsf_ref_model.sv : transaction-level reference model of the filter
// ============================================================================

package lsf_ref_model_pkg;

  import lsf_pkg::*;

  localparam int RECALL_ENTRIES = 12;

  // ---------------------------------------------------------------- types
  typedef struct {
    int          link;
    int          core;
    int          txn;
    logic [3:0]  opcode;
    logic [39:0] addr;
  } lookup_t;

  typedef struct {
    logic [39:0] addr;
    bit          bcast;
    bit          inv;
    int          requester;
    int          replies;
    logic [31:0] waiting;
    bit          found;
  } entry_t;

  // ---------------------------------------------------------------- address fields
  function automatic int set_of(logic [39:0] addr);
    return int'(addr[10:3]);
  endfunction

  function automatic logic [28:0] tag_of(logic [39:0] addr);
    return addr[39:11];
  endfunction

  function automatic int region_of(logic [39:0] addr);
    return int'(addr[12:11]);
  endfunction

  function automatic logic [39:0] line_addr(int bank, int set, logic [28:0] tag);
    logic [2:0] low;
    low = 3'(bank) ^ tag[2:0] ^ tag[5:3];
    return {tag, 8'(set), low};
  endfunction

  // ============================================================================
  // Model
  // ============================================================================

  class lsf_ref_model;

    logic [28:0] tags     [BANKS][SETS][WAYS];
    logic [1:0]  states   [BANKS][SETS][WAYS];
    logic [31:0] vectors  [BANKS][SETS][WAYS];
    logic [6:0]  trees    [BANKS][SETS];
    logic [5:0]  counters [BANKS][SETS][4];
    bit          order_free [BANKS][SETS];

    entry_t      entries[$];
    lookup_t     held[$];
    lookup_t     starved[$];
    string       predicted[$];
    int          lookups    [BANKS];
    int          broadcasts [BANKS];
    int          recalls    [BANKS];

    bit          exact;
    string       lost_reason;

    // Cores that asked for each line since reset, for order-free checks
    logic [31:0] requested[logic [39:0]];

    function new();
      reset();
    endfunction

    // ---------------------------------------------------------------- reset
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            tags[b][s][w]    = '0;
            states[b][s][w]  = '0;
            vectors[b][s][w] = '0;
          end
          trees[b][s] = '0;
          order_free[b][s] = 0;
          for (int r = 0; r < 4; r++) counters[b][s][r] = '0;
        end
        lookups[b]    = 0;
        broadcasts[b] = 0;
        recalls[b]    = 0;
      end
      entries.delete();
      held.delete();
      starved.delete();
      predicted.delete();
      requested.delete();
      exact        = 1;
      lost_reason  = "";
    endfunction

    // An accepted BIST start erases the bank's record and region counters.
    function void erase(int bank);
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          tags[bank][s][w]    = '0;
          states[bank][s][w]  = '0;
          vectors[bank][s][w] = '0;
        end
        trees[bank][s]      = '0;
        order_free[bank][s] = 0;
        for (int r = 0; r < 4; r++) counters[bank][s][r] = '0;
      end
    endfunction

    function void lose(string why);
      if (exact) lost_reason = why;
      exact = 0;
    endfunction

    // ---------------------------------------------------------------- record queries
    function int find_way(int bank, int set, logic [28:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (states[bank][set][w] != 0 && tags[bank][set][w] == tag) return w;
      return -1;
    endfunction

    function void record_of(logic [39:0] addr, output int state, output logic [31:0] vector);
      int b = int'(bank_of(addr));
      int w = find_way(b, set_of(addr), tag_of(addr));
      state  = (w < 0) ? 0 : int'(states[b][set_of(addr)][w]);
      vector = (w < 0) ? '0 : vectors[b][set_of(addr)][w];
    endfunction

    function int counter_of(logic [39:0] addr);
      return int'(counters[bank_of(addr)][set_of(addr)][region_of(addr)]);
    endfunction

    function int entry_index(logic [39:0] addr);
      foreach (entries[i]) if (entries[i].addr == addr) return i;
      return -1;
    endfunction

    function bit held_match(logic [39:0] addr);
      foreach (held[i]) if (held[i].addr == addr) return 1;
      return 0;
    endfunction

    function int open_entries(int bank, bit bcast);
      int n = 0;
      foreach (entries[i])
        if (int'(bank_of(entries[i].addr)) == bank && entries[i].bcast == bcast) n++;
      return n;
    endfunction

    function bit line_in_bcast(int bank, int set, int way);
      foreach (entries[i])
        if (entries[i].bcast && int'(bank_of(entries[i].addr)) == bank &&
            set_of(entries[i].addr) == set && tag_of(entries[i].addr) == tags[bank][set][way])
          return 1;
      return 0;
    endfunction

    // ---------------------------------------------------------------- pseudo-LRU
    function void touch(int bank, int set, int way);
      logic [6:0] t = trees[bank][set];
      t[0] = (way < 4);
      if (way < 4) t[1] = (way < 2);
      else         t[2] = (way < 6);
      t[3 + way / 2] = (way % 2 == 0);
      trees[bank][set] = t;
    endfunction

    function int plru_pick(logic [6:0] t, logic [7:0] eligible);
      int half, pair, way;
      logic [3:0] quad;
      logic [1:0] duo;

      // half
      half = int'(t[0]);
      if (eligible[half * 4 +: 4] == 0) half = 1 - half;
      quad = eligible[half * 4 +: 4];

      // pair within half
      pair = int'(half == 0 ? t[1] : t[2]);
      if (quad[pair * 2 +: 2] == 0) pair = 1 - pair;
      duo = quad[pair * 2 +: 2];

      // way within pair
      way = int'(t[3 + half * 2 + pair]);
      if (duo[way] == 0) way = 1 - way;
      return half * 4 + pair * 2 + way;
    endfunction

    function int victim_way(int bank, int set);
      logic [7:0] eligible;
      for (int w = 0; w < WAYS; w++)
        if (states[bank][set][w] == 0) return w;
      if (order_free[bank][set])
        lose($sformatf("bank %0d set %0d: victim depends on an order that the bank chooses", bank, set));
      for (int w = 0; w < WAYS; w++)
        eligible[w] = !line_in_bcast(bank, set, w);
      return plru_pick(trees[bank][set], eligible);
    endfunction

    function logic [39:0] victim_of(logic [39:0] addr);
      int b = int'(bank_of(addr));
      int s = set_of(addr);
      int w = victim_way(b, s);
      return (states[b][s][w] == 0) ? '0 : line_addr(b, s, tags[b][s][w]);
    endfunction

    // ---------------------------------------------------------------- predicted events
    function void expect_response(lookup_t l, logic [3:0] opcode, int snoops, bit bcast);
      predicted.push_back($sformatf("response core %0d txn %0d opcode %0d snoops %0d bcast %0d",
                                    l.core, l.txn, opcode, snoops, bcast));
    endfunction

    function void expect_directed(lookup_t l, logic [3:0] opcode, logic [31:0] targets);
      for (int c = 0; c < CORES; c++)
        if (targets[c])
          predicted.push_back($sformatf("snoop opcode %0d addr %h core %0d txn %0d to %0d",
                                        opcode, l.addr, l.core, l.txn, c));
    endfunction

    function void expect_recall(logic [39:0] addr, logic [31:0] targets);
      for (int c = 0; c < CORES; c++)
        if (targets[c]) predicted.push_back($sformatf("recall addr %h to %0d", addr, c));
    endfunction

    function void expect_bcast(logic [39:0] addr, logic [3:0] opcode);
      for (int link = 0; link < LINKS; link++)
        predicted.push_back($sformatf("broadcast opcode %0d addr %h link %0d", opcode, addr, link));
    endfunction

    // ============================================================================
    // Lookups
    // ============================================================================

    function void lookup(lookup_t l);
      int b = int'(bank_of(l.addr));
      if (l.opcode == OP_RD_SHARED || l.opcode == OP_RD_UNIQUE)
        requested[l.addr] = (requested.exists(l.addr) ? requested[l.addr] : 32'h0) | (32'h1 << l.core);
      lookups[b]++;
      if (entry_index(l.addr) >= 0 || held_match(l.addr)) begin
        held.push_back(l);
        return;
      end
      note_overtake(l, starved);
      if (!process(l)) begin
        held.push_back(l);
        starved.push_back(l);
      end
    endfunction

    // ---------------------------------------------------------------- order left to the bank
    function bit other_line_in_set(lookup_t a, lookup_t b);
      return bank_of(a.addr) == bank_of(b.addr) && set_of(a.addr) == set_of(b.addr) && a.addr != b.addr;
    endfunction

    // A lookup that waits for a free broadcast entry can be overtaken by a
    // later lookup to its set, or not, depending on when the entry frees in
    // the bank.
    function void note_overtake(lookup_t l, lookup_t waiting[$]);
      foreach (waiting[i])
        if (other_line_in_set(waiting[i], l)) order_free[bank_of(l.addr)][set_of(l.addr)] = 1;
    endfunction

    // Returns 0 when the lookup has to park for a free entry.
    function bit process(lookup_t l);
      int          b   = int'(bank_of(l.addr));
      int          s   = set_of(l.addr);
      int          w   = find_way(b, s, tag_of(l.addr));
      logic [31:0] me  = 32'h1 << l.core;
      logic [31:0] v;

      if (w < 0) begin
        if (l.opcode == OP_RD_SHARED) return install(l, ST_SHARED[1:0]);
        if (l.opcode == OP_RD_UNIQUE) return install(l, ST_OWNED[1:0]);
        expect_response(l, RSP_ACK, 0, 0);
        return 1;
      end

      v = vectors[b][s][w];
      case (l.opcode)
        OP_RD_SHARED: begin
          if (states[b][s][w] == ST_SHARED[1:0]) begin
            if ((v & me) == 0) begin
              vectors[b][s][w] = v | me;
              touch(b, s, w);
            end
            expect_response(l, RSP_GRANT_SHARED, 0, 0);
          end else if (v == me) begin
            expect_response(l, RSP_GRANT_UNIQUE, 0, 0);
          end else begin
            if (!open_recall(l.addr, v)) return 0;
            expect_directed(l, SNP_FWD_SHARED, v);
            states[b][s][w]  = ST_SHARED[1:0];
            vectors[b][s][w] = v | me;
            touch(b, s, w);
            expect_response(l, RSP_GRANT_SHARED, 1, 0);
          end
        end

        OP_RD_UNIQUE: begin
          if (states[b][s][w] == ST_SHARED[1:0]) begin
            expect_directed(l, SNP_INV, v & ~me);
            states[b][s][w]  = ST_OWNED[1:0];
            vectors[b][s][w] = me;
            touch(b, s, w);
            expect_response(l, RSP_GRANT_UNIQUE, $countones(v & ~me), 0);
          end else if (v == me) begin
            expect_response(l, RSP_GRANT_UNIQUE, 0, 0);
          end else begin
            expect_directed(l, SNP_FWD_INV, v);
            vectors[b][s][w] = me;
            touch(b, s, w);
            expect_response(l, RSP_GRANT_UNIQUE, 1, 0);
          end
        end

        OP_EVICT_CLEAN: begin
          if (states[b][s][w] == ST_SHARED[1:0] && (v & me) != 0) begin
            vectors[b][s][w] = v & ~me;
            if ((v & ~me) == 0) states[b][s][w] = ST_INVALID[1:0];
            touch(b, s, w);
          end else if (states[b][s][w] == ST_OWNED[1:0] && v == me) begin
            states[b][s][w]  = ST_INVALID[1:0];
            vectors[b][s][w] = '0;
            touch(b, s, w);
          end
          expect_response(l, RSP_ACK, 0, 0);
        end

        OP_EVICT_DIRTY: begin
          if (states[b][s][w] == ST_OWNED[1:0] && v == me) begin
            states[b][s][w]  = ST_INVALID[1:0];
            vectors[b][s][w] = '0;
            touch(b, s, w);
          end
          expect_response(l, RSP_ACK, 0, 0);
        end

        default: expect_response(l, RSP_ERROR, 0, 0);
      endcase
      return 1;
    endfunction

    // A victim recall and a FWD_SHARED both hold a recall entry until every
    // target has sent its ACK. A lookup that finds every entry of its bank
    // open waits, and the bank then chooses when it is retried against later
    // lookups, so the model stops predicting there.
    function bit open_recall(logic [39:0] addr, logic [31:0] targets);
      int b = int'(bank_of(addr));
      if (open_entries(b, 0) >= RECALL_ENTRIES) begin
        lose($sformatf("bank %0d needs more than %0d recall entries", b, RECALL_ENTRIES));
        return 0;
      end
      entries.push_back('{addr: addr, bcast: 0, inv: 0, requester: -1, replies: 0, waiting: targets, found: 0});
      recalls[b]++;
      return 1;
    endfunction

    // ---------------------------------------------------------------- miss
    function bit install(lookup_t l, logic [1:0] state);
      int          b      = int'(bank_of(l.addr));
      int          s      = set_of(l.addr);
      bit          bcast  = counters[b][s][region_of(l.addr)] != 0;
      int          w;
      int          vregion;
      logic [39:0] vaddr;

      // entries
      if (bcast && open_entries(b, 1) >= BCAST_ENTRIES) return 0;
      w = victim_way(b, s);
      if (states[b][s][w] != 0) begin
        vaddr   = line_addr(b, s, tags[b][s][w]);
        vregion = region_of(vaddr);
        if (states[b][s][w] == ST_SHARED[1:0] && counters[b][s][vregion] < 63) begin
          counters[b][s][vregion]++;
        end else begin
          if (!open_recall(vaddr, vectors[b][s][w])) return 0;
          expect_recall(vaddr, vectors[b][s][w]);
        end
      end

      // install
      tags[b][s][w]    = tag_of(l.addr);
      states[b][s][w]  = state;
      vectors[b][s][w] = 32'h1 << l.core;
      touch(b, s, w);

      // broadcast
      if (bcast) begin
        entries.push_back('{addr: l.addr, bcast: 1, inv: state == ST_OWNED[1:0], requester: l.core,
                            replies: 0, waiting: '0, found: 0});
        broadcasts[b]++;
        expect_bcast(l.addr, state == ST_OWNED[1:0] ? SNP_BCAST_INV : SNP_BCAST_READ);
      end
      expect_response(l, state == ST_OWNED[1:0] ? RSP_GRANT_UNIQUE : RSP_GRANT_SHARED, 0, bcast);
      return 1;
    endfunction

    // ============================================================================
    // Snoop replies
    // ============================================================================

    // Kind is SRP_ACK, SRP_FIND or SRP_MISS. Returns 0 for a reply that names
    // no open entry of the line. An ACK goes to the oldest recall entry of the
    // line that still waits for the core.
    function bit reply(int core, logic [39:0] addr, logic [3:0] kind);
      int i = -1;
      foreach (entries[k])
        if (i < 0 && entries[k].addr == addr && entries[k].bcast == (kind != SRP_ACK) &&
            (entries[k].bcast || entries[k].waiting[core]))
          i = k;
      if (i < 0) return 0;

      if (kind == SRP_ACK) begin
        entries[i].waiting[core] = 1'b0;
        if (entries[i].waiting == 0) retire(i);
        return 1;
      end

      entries[i].replies++;
      if (kind == SRP_FIND && core != entries[i].requester) apply_find(i, core);
      if (entries[i].replies == CORES) retire(i);
      return 1;
    endfunction

    function void apply_find(int i, int core);
      logic [39:0] addr   = entries[i].addr;
      int          b      = int'(bank_of(addr));
      int          s      = set_of(addr);
      int          region = region_of(addr);
      int          w      = find_way(b, s, tag_of(addr));

      // counter
      if (!entries[i].found) begin
        entries[i].found = 1;
        if (counters[b][s][region] != 0 && counters[b][s][region] != 63)
          counters[b][s][region]--;
      end

      // record
      if (w < 0) begin
        lose($sformatf("find for %h lost its line", addr));
        return;
      end
      if (!entries[i].inv && vectors[b][s][w][core] == 0) begin
        vectors[b][s][w][core] = 1'b1;
        touch(b, s, w);
      end
    endfunction

    // ---------------------------------------------------------------- retirement
    function void retire(int i);
      lookup_t     parked[$];
      logic [39:0] blocked[$];

      entries.delete(i);
      parked = held;
      held.delete();
      starved.delete();
      foreach (parked[k]) begin
        lookup_t l = parked[k];
        bit      wait_line = entry_index(l.addr) >= 0;
        foreach (blocked[j]) if (blocked[j] == l.addr) wait_line = 1;
        if (wait_line) begin
          held.push_back(l);
          blocked.push_back(l.addr);
          continue;
        end
        note_overtake(l, starved);
        if (!process(l)) begin
          held.push_back(l);
          starved.push_back(l);
          blocked.push_back(l.addr);
        end
      end
    endfunction

    // ---------------------------------------------------------------- idle
    function bit idle();
      return entries.size() == 0 && held.size() == 0;
    endfunction

  endclass

endpackage
