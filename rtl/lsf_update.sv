// ============================================================================
// lsf_update.sv : victim choice, outcome decision and update queue
// ============================================================================

module lsf_update
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    b2_valid,
  input  op_t                                     b2_op,
  input  logic [WAYS-1:0][WAY_WORD_W-1:0]         way_read_data,
  input  logic [REPL_WORD_W-1:0]                  repl_read_data,
  input  logic [BCAST_ENTRIES-1:0]                broadcast_valid,
  input  logic [BCAST_ENTRIES-1:0][LINE_W-1:0]    broadcast_line,
  input  logic [BCAST_ENTRIES-1:0][2:0]           broadcast_way,

  input  logic                                    b3_valid,
  input  op_t                                     b3_op,
  input  logic                                    b3_hit,
  input  logic [2:0]                              b3_way,
  input  logic [WAY_WORD_W-1:0]                   b3_word,
  input  logic                                    park,
  output logic                                    need_recall,
  output logic                                    need_broadcast,

  input  logic [3:0]                              config_opcode,
  input  logic [31:0]                             config_data,

  output logic                                    b4_valid,
  output logic [1:0]                              b4_kind,
  output logic [SET_W-1:0]                        b4_set,
  output logic [1:0]                              b4_link,
  output logic [1:0]                              b4_snoops,
  output logic                                    b4_writes,

  output logic                                    allocate_recall,
  output logic                                    allocate_forward,
  output logic [LINE_W-1:0]                       allocate_line,
  output logic [5:0]                              allocate_count,
  input  logic [ENTRY_W-1:0]                      recall_entry,
  output logic                                    allocate_broadcast,
  output logic [LINE_W-1:0]                       allocate_broadcast_line,
  output logic [2:0]                              allocate_broadcast_way,
  output logic [4:0]                              allocate_broadcast_core,
  output logic                                    allocate_broadcast_invalidate,
  input  logic [1:0]                              broadcast_entry,

  output logic                                    rsp_push,
  output logic [BANK_RSP_W-1:0]                   rsp_message,
  output logic [LINKS-1:0][SEQ_W-1:0]             link_sequence,
  output logic [1:0]                              snp_push,
  output logic [1:0][BANK_SNP_W-1:0]              snp_message,

  output logic                                    update_valid,
  output update_t                                 update_head,
  output logic [UPDATE_ENTRIES-1:0]               update_pending,
  output logic [UPDATE_ENTRIES-1:0][SET_W-1:0]    update_sets,
  output logic [2:0]                              update_count,
  input  logic                                    update_issue,
  output logic [BCAST_ENTRIES-1:0]                find_done,

  output logic                                    lookup_done,
  output logic                                    broadcast_opened,
  output logic                                    recall_opened
);

  // ---------------------------------------------------------------- B3
  // victim choice
  logic [WAYS-1:0]       way_invalid;
  logic [WAYS-1:0]       excluded;
  logic [2:0]            victim_way;
  logic                  set_full;

  logic [BCAST_ENTRIES-1:0][WAYS-1:0] excluded_by;

  for (genvar b = 0; b < BCAST_ENTRIES; b++) begin : g_exclude
    assign excluded_by[b] = (broadcast_valid[b] && (broadcast_line[b][SET_W-1:0] == b2_op.request.set))
                          ? (8'b1 << broadcast_way[b]) : 8'b0;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_invalid
    assign way_invalid[w] = (way_read_data[w][WAY_STATE_LO +: 3] == ST_INVALID);
  end

  assign excluded = excluded_by[0] | excluded_by[1] | excluded_by[2] | excluded_by[3];

  assign set_full = !(|way_invalid);
  assign victim_way = set_full ? plru_victim(repl_read_data[REPL_PLRU_LO +: PLRU_W], ~excluded)
                               : lowest_of_eight(way_invalid);

  logic                   b3_full;
  logic [2:0]             b3_victim_way;
  logic [WAY_WORD_W-1:0]  b3_victim_word;
  logic [REPL_WORD_W-1:0] b3_repl;

  always_ff @(posedge clk) begin
    if (b2_valid && (b2_op.kind == KIND_LOOKUP)) begin
      b3_full <= set_full;
      b3_victim_way <= victim_way;
      b3_victim_word <= way_read_data[victim_way];
    end
    if (b2_valid && (b2_op.kind != KIND_CONFIG)) begin
      b3_repl <= repl_read_data;
    end
  end

  // ---------------------------------------------------------------- B4
  lookup_t          request;
  logic [CORES-1:0] core_bit;
  logic [CORES-1:0] vector;
  logic             owned;
  logic             present;
  logic             lookup;
  logic             find;

  assign request = b3_op.request;
  assign core_bit = 32'b1 << request.core;
  assign vector = b3_word[WAY_VECTOR_LO +: CORES];
  assign owned = (b3_word[WAY_STATE_LO +: 3] == ST_OWNED);
  assign present = vector[request.core];
  assign lookup = b3_valid && (b3_op.kind == KIND_LOOKUP);
  assign find = b3_valid && (b3_op.kind == KIND_FIND);

  // region counters
  logic [3:0][COUNTER_W-1:0] counters;
  logic [COUNTER_W-1:0]      line_count;
  logic [TAG_W-1:0]          victim_tag;
  logic [CORES-1:0]          victim_vector;
  logic                      victim_owned;
  logic [COUNTER_W-1:0]      victim_count;

  assign counters = b3_repl[REPL_COUNTER_LO +: 4 * COUNTER_W];
  assign line_count = counters[request.tag[1:0]];
  assign victim_tag = b3_victim_word[WAY_TAG_LO +: TAG_W];
  assign victim_vector = b3_victim_word[WAY_VECTOR_LO +: CORES];
  assign victim_owned = (b3_victim_word[WAY_STATE_LO +: 3] == ST_OWNED);
  assign victim_count = counters[victim_tag[1:0]];

  // miss handling
  logic install;
  logic victim_recall;
  logic forward_recall;
  logic victim_drop;
  logic find_decrement;

  assign install = lookup && !b3_hit
                && ((request.opcode == OP_RD_SHARED) || (request.opcode == OP_RD_UNIQUE));
  assign need_broadcast = install && (line_count != '0);
  assign victim_recall = install && b3_full && (victim_owned || (victim_count == COUNTER_MAX));
  assign need_recall = victim_recall || forward_recall;
  assign victim_drop = install && b3_full && !victim_owned && (victim_count != COUNTER_MAX);
  assign find_decrement = find && b3_op.first && (line_count != '0) && (line_count != COUNTER_MAX);

  // A FWD_SHARED keeps the line in a recall entry until the owner's ACK,
  // because the record turns Shared before the writeback reaches memory.
  assign forward_recall = lookup && b3_hit && (request.opcode == OP_RD_SHARED) && owned && !present;

  // outcome
  logic [3:0]            response_opcode;
  logic                  way_change;
  logic [2:0]            write_way;
  logic [2:0]            new_state;
  logic [CORES-1:0]      new_vector;
  logic                  snoop_valid;
  logic [3:0]            snoop_opcode;
  logic [CORES-1:0]      snoop_target;

  always_comb begin
    response_opcode = RSP_ACK;
    way_change = 1'b0;
    write_way = b3_way;
    new_state = b3_word[WAY_STATE_LO +: 3];
    new_vector = vector;
    snoop_valid = 1'b0;
    snoop_opcode = SNP_INV;
    snoop_target = vector;

    if (find) begin
      new_vector = vector | b3_op.data;
      way_change = |(b3_op.data & ~vector);
    end else if (install) begin
      write_way = b3_victim_way;
      way_change = 1'b1;
      new_vector = core_bit;
      snoop_target = '1;
      snoop_valid = need_broadcast;
      if (request.opcode == OP_RD_SHARED) begin
        response_opcode = RSP_GRANT_SHARED;
        new_state = ST_SHARED;
        snoop_opcode = SNP_BCAST_READ;
      end else begin
        response_opcode = RSP_GRANT_UNIQUE;
        new_state = ST_OWNED;
        snoop_opcode = SNP_BCAST_INV;
      end
    end else if (lookup && b3_hit) begin
      case (request.opcode)
        OP_RD_SHARED: begin
          response_opcode = (owned && present) ? RSP_GRANT_UNIQUE : RSP_GRANT_SHARED;
          way_change = !present;
          new_state = ST_SHARED;
          new_vector = vector | core_bit;
          snoop_valid = owned && !present;
          snoop_opcode = SNP_FWD_SHARED;
        end
        OP_RD_UNIQUE: begin
          response_opcode = RSP_GRANT_UNIQUE;
          way_change = !(owned && present);
          new_state = ST_OWNED;
          new_vector = core_bit;
          snoop_valid = |(vector & ~core_bit);
          snoop_opcode = owned ? SNP_FWD_INV : SNP_INV;
          snoop_target = vector & ~core_bit;
        end
        OP_EVICT_CLEAN: begin
          way_change = present;
          new_vector = vector & ~core_bit;
          new_state = (owned || !(|new_vector)) ? ST_INVALID : ST_SHARED;
        end
        OP_EVICT_DIRTY: begin
          way_change = present && owned;
          new_vector = '0;
          new_state = ST_INVALID;
        end
        default: begin
          way_change = 1'b0;
        end
      endcase
    end
  end

  // new way word and replacement word
  logic [WAY_WORD_W-1:0]     new_word;
  logic [PLRU_W-1:0]         plru;
  logic [3:0][COUNTER_W-1:0] new_counters;
  logic [REPL_WORD_W-1:0]    new_repl;

  always_comb begin
    if (new_state == ST_INVALID) begin
      new_word = '0;
    end else begin
      new_word = {new_vector, new_state, request.tag};
    end

    plru = b3_repl[REPL_PLRU_LO +: PLRU_W];
    if (way_change) begin
      plru = plru_touch(plru, write_way);
    end

    new_counters = counters;
    if (victim_drop) begin
      new_counters[victim_tag[1:0]] = victim_count + 1'b1;
    end
    if (find_decrement) begin
      new_counters[request.tag[1:0]] = line_count - 1'b1;
    end
    new_repl = {b3_repl[REPL_WORD_W-1], new_counters, plru};
  end

  // B4 register
  logic                   b4_park_free;
  op_t                    b4_op;
  logic [3:0]             b4_response_opcode;
  logic                   b4_snoop_valid;
  logic [3:0]             b4_snoop_opcode;
  logic [CORES-1:0]       b4_snoop_target;
  logic                   b4_broadcast;
  logic                   b4_recall;
  logic                   b4_forward;
  logic [CORES-1:0]       b4_recall_target;
  logic [TAG_W-1:0]       b4_recall_tag;
  logic [3:0][3:0]        b4_recall_count;
  logic [3:0][3:0]        b4_snoop_count;
  logic                   b4_way_write;
  logic [2:0]             b4_way;
  logic [WAY_WORD_W-1:0]  b4_way_word;
  logic                   b4_repl_write;
  logic [REPL_WORD_W-1:0] b4_repl_word;

  assign b4_park_free = b3_valid && !park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
      b4_snoop_valid <= 1'b0;
      b4_broadcast <= 1'b0;
      b4_recall <= 1'b0;
      b4_forward <= 1'b0;
      b4_way_write <= 1'b0;
      b4_repl_write <= 1'b0;
    end else begin
      b4_valid <= b4_park_free;
      b4_snoop_valid <= b4_park_free && snoop_valid;
      b4_broadcast <= b4_park_free && need_broadcast;
      b4_recall <= b4_park_free && victim_recall;
      b4_forward <= b4_park_free && forward_recall;
      b4_way_write <= b4_park_free && way_change;
      b4_repl_write <= b4_park_free && (way_change || victim_drop || find_decrement);
    end
  end

  always_ff @(posedge clk) begin
    if (b3_valid) begin
      b4_op <= b3_op;
      b4_response_opcode <= response_opcode;
      b4_snoop_opcode <= snoop_opcode;
      b4_snoop_target <= snoop_target;
      b4_recall_target <= victim_vector;
      b4_recall_tag <= forward_recall ? request.tag : victim_tag;
      b4_recall_count <= count_bytes(victim_vector);
      b4_snoop_count <= count_bytes((snoop_valid && !need_broadcast) ? snoop_target : '0);
      b4_way <= write_way;
      b4_way_word <= new_word;
      b4_repl_word <= new_repl;
    end
  end

  assign b4_kind = b4_op.kind;
  assign b4_set = b4_op.request.set;
  assign b4_link = b4_op.request.link;
  assign b4_snoops = 2'(b4_snoop_valid) + 2'(b4_recall);

  // ---------------------------------------------------------------- B5
  // allocation
  assign allocate_recall = b4_recall || b4_forward;
  assign allocate_forward = b4_forward;
  assign allocate_line = {b4_recall_tag, b4_op.request.set};
  assign allocate_count = b4_forward ? 6'd1 : sum_bytes(b4_recall_count);
  assign allocate_broadcast = b4_broadcast;
  assign allocate_broadcast_line = {b4_op.request.tag, b4_op.request.set};
  assign allocate_broadcast_way = b4_way;
  assign allocate_broadcast_core = b4_op.request.core;
  assign allocate_broadcast_invalidate = (b4_op.request.opcode == OP_RD_UNIQUE);

  assign lookup_done = b4_valid && (b4_kind == KIND_LOOKUP);
  assign broadcast_opened = b4_broadcast;
  assign recall_opened = allocate_recall;

  // sequence numbers per link
  logic [LINKS-1:0][SEQ_W-1:0] next_sequence;
  logic [1:0]                  link;

  assign link = b4_op.request.link;
  assign rsp_push = b4_valid && (b4_kind != KIND_FIND);

  always_comb begin
    next_sequence = link_sequence;
    if (rsp_push) begin
      next_sequence[link] = link_sequence[link] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_sequence <= '0;
    end else begin
      link_sequence <= next_sequence;
    end
  end

  // response
  logic [RSP_W-1:0] response;
  logic [3:0]       response_code;

  assign response_code = (b4_kind == KIND_CONFIG) ? config_opcode : b4_response_opcode;

  always_comb begin
    response = '0;
    response[RSP_OP_LO +: 4] = response_code;
    response[RSP_CORE_LO +: 5] = b4_op.request.core;
    response[RSP_TXN_LO +: TXN_W] = b4_op.request.txn;
    response[RSP_SEQ_LO +: SEQ_W] = next_sequence[link];
    if (b4_kind == KIND_CONFIG) begin
      if (config_opcode == RSP_CFG_DATA) begin
        response[RSP_RDATA_LO +: 32] = config_data;
      end
    end else begin
      response[RSP_SNOOPS_LO +: 6] = sum_bytes(b4_snoop_count);
      response[RSP_BCAST_BIT] = b4_broadcast;
    end
  end

  assign rsp_message = {link, response};

  // snoops
  logic [BANK_SNP_W-1:0] primary_snoop;
  logic [BANK_SNP_W-1:0] recall_snoop;
  logic [ENTRY_W-1:0]    primary_entry;

  always_comb begin
    primary_entry = '0;
    if (b4_broadcast) begin
      primary_entry = ENTRY_W'(BCAST_BASE + 32'(broadcast_entry));
    end else if (b4_forward) begin
      primary_entry = recall_entry;
    end

    primary_snoop = '0;
    primary_snoop[BSNP_OP_LO +: 4] = b4_snoop_opcode;
    primary_snoop[BSNP_VEC_LO +: CORES] = b4_snoop_target;
    primary_snoop[BSNP_ENTRY_LO +: ENTRY_W] = primary_entry;
    primary_snoop[BSNP_TAG_LO +: TAG_W] = b4_op.request.tag;
    primary_snoop[BSNP_SET_LO +: SET_W] = b4_op.request.set;
    primary_snoop[BSNP_CORE_LO +: 5] = b4_op.request.core;
    primary_snoop[BSNP_TXN_LO +: TXN_W] = b4_op.request.txn;
    primary_snoop[BSNP_STAMP_LO +: LINKS * SEQ_W] = next_sequence;

    recall_snoop = primary_snoop;
    recall_snoop[BSNP_OP_LO +: 4] = SNP_RECALL;
    recall_snoop[BSNP_VEC_LO +: CORES] = b4_recall_target;
    recall_snoop[BSNP_ENTRY_LO +: ENTRY_W] = recall_entry;
    recall_snoop[BSNP_TAG_LO +: TAG_W] = b4_recall_tag;
  end

  always_comb begin
    snp_push = 2'b00;
    snp_message[0] = primary_snoop;
    snp_message[1] = recall_snoop;
    if (b4_valid && b4_snoop_valid) begin
      snp_push[0] = 1'b1;
      snp_push[1] = b4_recall;
    end else if (b4_valid && b4_recall) begin
      snp_push[0] = 1'b1;
      snp_message[0] = recall_snoop;
    end
  end

  // ---------------------------------------------------------------- update queue
  update_t [UPDATE_ENTRIES-1:0] update_entry;
  logic [1:0] update_head_index;
  logic [1:0] update_tail_index;
  logic       update_push;
  update_t    update_new;

  assign update_push = b4_valid && (b4_way_write || b4_repl_write);
  assign b4_writes = update_push;

  always_comb begin
    update_new.set = b4_op.request.set;
    update_new.way = b4_way;
    update_new.way_write = b4_way_write;
    update_new.way_word = b4_way_word;
    update_new.repl_write = b4_repl_write;
    update_new.repl_word = b4_repl_word;
    update_new.find = (b4_kind == KIND_FIND);
    update_new.entry = b4_op.entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= '0;
      update_head_index <= '0;
      update_tail_index <= '0;
    end else begin
      if (update_issue) begin
        update_pending[update_head_index] <= 1'b0;
        update_head_index <= update_head_index + 1'b1;
      end
      if (update_push) begin
        update_pending[update_tail_index] <= 1'b1;
        update_tail_index <= update_tail_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_push) begin
      update_entry[update_tail_index] <= update_new;
    end
  end

  assign update_head = update_entry[update_head_index];
  assign update_valid = update_pending[update_head_index];
  assign update_count = 3'(count_ones({28'b0, update_pending}));

  for (genvar i = 0; i < UPDATE_ENTRIES; i++) begin : g_update_set
    assign update_sets[i] = update_entry[i].set;
  end

  // A find completes when its write issues, or at once if it writes nothing.
  always_comb begin
    find_done = '0;
    if (update_issue && update_head.find) begin
      find_done[update_head.entry] = 1'b1;
    end
    if (b4_valid && (b4_kind == KIND_FIND) && !update_push) begin
      find_done[b4_op.entry] = 1'b1;
    end
  end

endmodule
