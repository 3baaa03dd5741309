// ============================================================================
// lsf_lookup.sv : input queue, issue arbiter and tag compare
// ============================================================================

module lsf_lookup
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    req_valid,
  input  logic [REQ_W-1:0]                        req_data,
  output logic                                    req_credit,

  input  logic                                    memory_busy,

  input  logic                                    replay_valid,
  input  logic [2:0]                              replay_slot,
  input  lookup_t                                 replay_request,
  output logic                                    replay_issue,

  input  logic                                    find_valid,
  input  logic [1:0]                              find_entry,
  input  logic [TAG_W-1:0]                        find_tag,
  input  logic [SET_W-1:0]                        find_set,
  input  logic [2:0]                              find_way,
  input  logic [CORES-1:0]                        find_cores,
  input  logic                                    find_first,
  output logic                                    find_issue,

  input  logic                                    update_valid,
  input  update_t                                 update_head,
  input  logic [UPDATE_ENTRIES-1:0]               update_pending,
  input  logic [UPDATE_ENTRIES-1:0][SET_W-1:0]    update_sets,
  input  logic [2:0]                              update_count,
  output logic                                    update_issue,

  input  logic                                    b4_valid,
  input  logic [1:0]                              b4_kind,
  input  logic [SET_W-1:0]                        b4_set,
  input  logic [1:0]                              b4_link,
  input  logic [1:0]                              b4_snoops,
  input  logic                                    b4_writes,

  input  logic [3:0]                              held_free,
  input  logic [3:0]                              rsp_queue_count,
  input  logic [3:0]                              snp_queue_count,

  input  logic [LINKS-1:0][SEQ_W-1:0]             link_sequence,
  output logic [LINKS-1:0][SEQ_W-1:0]             response_bound,
  input  logic [LINKS-1:0]                        snoop_lag,

  output logic [SET_W-1:0]                        memory_address,
  output logic [WAYS-1:0]                         way_enable,
  output logic [WAYS-1:0]                         way_write,
  output logic [WAY_WORD_W-1:0]                   way_write_data,
  output logic                                    repl_enable,
  output logic                                    repl_write,
  output logic [REPL_WORD_W-1:0]                  repl_write_data,
  input  logic [WAYS-1:0][WAY_WORD_W-1:0]         way_read_data,

  output logic                                    b2_valid,
  output op_t                                     b2_op,
  output logic                                    b3_valid,
  output op_t                                     b3_op,
  output logic                                    b3_hit,
  output logic [2:0]                              b3_way,
  output logic [WAY_WORD_W-1:0]                   b3_word
);

  // ---------------------------------------------------------------- B1
  logic     input_valid;
  request_t input_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      input_request.request.opcode <= req_data[REQ_OP_LO +: 4];
      input_request.request.core <= req_data[REQ_CORE_LO +: 5];
      input_request.request.txn <= req_data[REQ_TXN_LO +: TXN_W];
      input_request.request.link <= req_data[REQ_LINK_LO +: 2];
      input_request.request.tag <= req_data[REQ_ADDR_LO + 11 +: TAG_W];
      input_request.request.set <= req_data[REQ_ADDR_LO + 3 +: SET_W];
      input_request.data <= req_data[REQ_WDATA_LO +: 32];
    end
  end

  // input queue
  request_t   queue_entry [INPUT_ENTRIES];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_empty;
  logic       head_valid;
  request_t   head_request;
  logic       head_issue;
  logic       queue_push;
  logic       queue_pop;

  assign queue_empty = (queue_count == 3'd0);
  assign head_valid = !queue_empty || input_valid;
  assign head_request = queue_empty ? input_request : queue_entry[queue_head];
  assign queue_push = input_valid && !(queue_empty && head_issue);
  assign queue_pop = head_issue && !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // The tail entry is free whenever B1 holds a request, so it is written
  // before the issue decision is known.
  always_ff @(posedge clk) begin
    if (input_valid) begin
      queue_entry[queue_tail] <= input_request;
    end
  end

  // Four request credits are owed from reset and go back once the
  // initialization sweep ends. Later credits leave in the cycle that their
  // entry issues, which keeps the loop through the spine registers at six
  // cycles, so four credits carry a lookup every two cycles with two cycles
  // of issue wait.
  logic [2:0] credit_owed;
  logic       credit_return;

  assign credit_return = !memory_busy && (head_issue || (credit_owed != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 3'(INPUT_ENTRIES);
      req_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 3'(head_issue) - 3'(credit_return);
      req_credit <= credit_return;
    end
  end

  // ---------------------------------------------------------------- B2
  // pending writes
  localparam int PENDING = 3 + UPDATE_ENTRIES;

  logic [PENDING-1:0]            pending_valid;
  logic [PENDING-1:0][SET_W-1:0] pending_set;

  assign pending_valid = {update_pending,
                          b4_valid && (b4_kind != KIND_CONFIG),
                          b3_valid && (b3_op.kind != KIND_CONFIG),
                          b2_valid && (b2_op.kind != KIND_CONFIG)};
  assign pending_set = {update_sets, b4_set, b3_op.request.set, b2_op.request.set};

  function automatic logic set_conflict(input logic [SET_W-1:0]            set,
                                        input logic [PENDING-1:0]            valid,
                                        input logic [PENDING-1:0][SET_W-1:0] sets);
    logic conflict;

    conflict = 1'b0;
    for (int i = 0; i < PENDING; i++) begin
      conflict = conflict || (valid[i] && (sets[i] == set));
    end
    return conflict;
  endfunction

  // occupancy of B3 to B5
  logic       b2_lookup;
  logic       b3_lookup;
  logic       b2_new;
  logic       b3_new;
  logic [2:0] responses;
  logic [4:0] snoops;
  logic [3:0] parks;
  logic       config_in_flight;
  logic       pipeline_empty;

  assign b2_lookup = b2_valid && (b2_op.kind == KIND_LOOKUP);
  assign b3_lookup = b3_valid && (b3_op.kind == KIND_LOOKUP);
  assign b2_new = b2_lookup && !b2_op.replay;
  assign b3_new = b3_lookup && !b3_op.replay;

  assign responses = 3'(b2_valid && (b2_op.kind != KIND_FIND))
                   + 3'(b3_valid && (b3_op.kind != KIND_FIND))
                   + 3'(b4_valid && (b4_kind != KIND_FIND));
  assign snoops = 5'(snp_queue_count) + {3'b0, b2_lookup, 1'b0} + {3'b0, b3_lookup, 1'b0} + 5'(b4_snoops);
  assign parks = 4'(b2_new) + 4'(b3_new);

  assign config_in_flight = (b2_valid && (b2_op.kind == KIND_CONFIG))
                         || (b3_valid && (b3_op.kind == KIND_CONFIG))
                         || (b4_valid && (b4_kind == KIND_CONFIG));
  assign pipeline_empty = !b2_valid && !b3_valid && !b4_valid;

  // Output queues, the update queue and held slots are reserved at issue for
  // every operation that can still use them, so B4 and B5 never stall. The
  // checks are made a cycle ahead from flops, counting an issue in the
  // current cycle and no queue draining, so they err on the safe side.
  logic       read_space;
  logic       lookup_space;
  logic       held_space;
  logic       next_read_space;
  logic       next_lookup_space;
  logic       next_held_space;
  logic       update_drains;
  logic [2:0] write_claims;

  // An update that is certain to issue now frees its entry and blocks every
  // other issue, so the bound rises by two. Without this the bank idles
  // behind its own reservation when demand is near one SRAM cycle a cycle.
  assign update_drains = update_valid && !replay_valid && !find_valid && !memory_busy;
  assign write_claims = 3'(update_count) + 3'(b4_writes) + 3'(pending_valid[0]) + 3'(pending_valid[1]);
  assign next_read_space = update_drains ? (write_claims <= 3'(UPDATE_ENTRIES))
                                         : (write_claims < 3'(UPDATE_ENTRIES - 1));
  assign next_lookup_space = ((4'(rsp_queue_count) + 4'(responses)) < 4'(RSP_QUEUE_ENTRIES - 1))
                          && ((snoops + 5'd4) <= 5'(SNP_QUEUE_ENTRIES));
  assign next_held_space = held_free > (parks + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_space <= 1'b0;
      lookup_space <= 1'b0;
      held_space <= 1'b0;
    end else begin
      read_space <= next_read_space;
      lookup_space <= next_read_space && next_lookup_space;
      held_space <= next_held_space;
    end
  end

  // snoop lag bound
  // A snoop must leave the block before the 32nd later response of its bank
  // on the same link. Issue for a link stops while a snoop for that link,
  // not yet sent by the top, could see a response 16 or more past its stamp.
  // The flag is formed a cycle early, so a response issued now can number up
  // to sequence + in flight (B2 to B4, at most 3) + 2, and snoops formed
  // meanwhile stamp at most 5 behind that. A held stamp thus trails the
  // bound by 15 + 5 = 20 at most, inside the 6-bit wrap, and no snoop is
  // passed by more than 15 responses of the bank, against the 31 allowed.
  logic [LINKS-1:0] lag_stall;

  for (genvar l = 0; l < LINKS; l++) begin : g_bound
    logic [1:0] in_flight;

    assign in_flight = 2'(b2_valid && (b2_op.kind != KIND_FIND) && (b2_op.request.link == 2'(l)))
                     + 2'(b3_valid && (b3_op.kind != KIND_FIND) && (b3_op.request.link == 2'(l)))
                     + 2'(b4_valid && (b4_kind != KIND_FIND) && (b4_link == 2'(l)));
    assign response_bound[l] = link_sequence[l] + SEQ_W'(in_flight) + SEQ_W'(2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_stall <= '0;
    end else begin
      lag_stall <= snoop_lag;
    end
  end

  // candidates
  logic [1:0] head_kind;
  logic       replay_ready;
  logic       find_ready;
  logic       head_ready;

  always_comb begin
    case (head_request.request.opcode)
      OP_RD_SHARED, OP_RD_UNIQUE, OP_EVICT_CLEAN, OP_EVICT_DIRTY: head_kind = KIND_LOOKUP;
      default:                                                    head_kind = KIND_CONFIG;
    endcase
  end

  assign replay_ready = replay_valid && lookup_space && !lag_stall[replay_request.link]
                     && !set_conflict(replay_request.set, pending_valid, pending_set);
  assign find_ready = find_valid && read_space
                   && !set_conflict(find_set, pending_valid, pending_set);

  // Configuration packets wait for an empty pipeline and update queue, and
  // hold back later requests, so that a memory BIST start sees a still bank.
  always_comb begin
    if (head_kind == KIND_LOOKUP) begin
      head_ready = head_valid && lookup_space && held_space && !config_in_flight
                && !lag_stall[head_request.request.link]
                && !set_conflict(head_request.request.set, pending_valid, pending_set);
    end else begin
      head_ready = head_valid && pipeline_empty && (update_count == 3'd0)
                && !lag_stall[head_request.request.link]
                && (rsp_queue_count < 4'(RSP_QUEUE_ENTRIES));
    end
  end

  // issue priority
  assign replay_issue = !memory_busy && replay_ready;
  assign find_issue = !memory_busy && !replay_ready && find_ready;
  assign update_issue = !memory_busy && !replay_ready && !find_ready && update_valid;
  assign head_issue = !memory_busy && !replay_ready && !find_ready && !update_valid && head_ready;

  // macro access
  always_comb begin
    memory_address = head_request.request.set;
    way_enable = '0;
    way_write = '0;
    repl_enable = 1'b0;
    repl_write = 1'b0;
    if (replay_issue) begin
      memory_address = replay_request.set;
      way_enable = '1;
      repl_enable = 1'b1;
    end else if (find_issue) begin
      memory_address = find_set;
      way_enable = 8'b1 << find_way;
      repl_enable = 1'b1;
    end else if (update_issue) begin
      memory_address = update_head.set;
      way_enable = update_head.way_write ? (8'b1 << update_head.way) : 8'b0;
      way_write = way_enable;
      repl_enable = update_head.repl_write;
      repl_write = update_head.repl_write;
    end else if (head_issue && (head_kind == KIND_LOOKUP)) begin
      way_enable = '1;
      repl_enable = 1'b1;
    end
  end

  assign way_write_data = update_head.way_word;
  assign repl_write_data = update_head.repl_word;

  // issued operation
  op_t issue_op;

  always_comb begin
    issue_op = '0;
    if (replay_ready) begin
      issue_op.kind = KIND_LOOKUP;
      issue_op.replay = 1'b1;
      issue_op.slot = replay_slot;
      issue_op.request = replay_request;
    end else if (find_ready) begin
      issue_op.kind = KIND_FIND;
      issue_op.request.tag = find_tag;
      issue_op.request.set = find_set;
      issue_op.data = find_cores;
      issue_op.entry = find_entry;
      issue_op.way = find_way;
      issue_op.first = find_first;
    end else begin
      issue_op.kind = head_kind;
      issue_op.request = head_request.request;
      issue_op.data = head_request.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= replay_issue || find_issue || head_issue;
    end
  end

  always_ff @(posedge clk) begin
    b2_op <= issue_op;
  end

  // ---------------------------------------------------------------- B3
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_select;
  logic [WAY_WORD_W-1:0] selected_word;
  logic                  b2_read;

  assign b2_read = b2_valid && (b2_op.kind != KIND_CONFIG);

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_hit[w] = (way_read_data[w][WAY_STATE_LO +: 3] != ST_INVALID)
                     && (way_read_data[w][WAY_TAG_LO +: TAG_W] == b2_op.request.tag);
  end

  always_comb begin
    if (b2_op.kind == KIND_FIND) begin
      way_select = 8'b1 << b2_op.way;
    end else begin
      way_select = way_hit;
    end
    selected_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_word = selected_word | (way_select[w] ? way_read_data[w] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_valid) begin
      b3_op <= b2_op;
    end
    if (b2_read) begin
      b3_hit <= |way_select;
      b3_way <= encode_eight(way_select);
      b3_word <= selected_word;
    end
  end

endmodule
