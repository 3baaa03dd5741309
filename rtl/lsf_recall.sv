// ============================================================================
// lsf_recall.sv : recall entries, held lookups and ordering check
// ============================================================================

module lsf_recall
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
#(
  parameter int RECALL_ENTRIES = 12
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  b3_valid,
  input  op_t                                   b3_op,
  input  logic                                  need_recall,
  input  logic                                  need_broadcast,
  output logic                                  park,

  input  logic                                  allocate_recall,
  input  logic                                  allocate_forward,
  input  logic [LINE_W-1:0]                     allocate_line,
  input  logic [5:0]                            allocate_count,
  output logic [ENTRY_W-1:0]                    allocate_entry,

  input  logic                                  allocate_broadcast,
  input  logic [LINE_W-1:0]                     allocate_broadcast_line,
  input  logic [1:0]                            allocate_broadcast_entry,
  input  logic [BCAST_ENTRIES-1:0]              broadcast_valid,
  input  logic [BCAST_ENTRIES-1:0][LINE_W-1:0]  broadcast_line,

  input  logic                                  ack_valid,
  input  logic [ENTRY_W-1:0]                    ack_entry,

  output logic                                  replay_valid,
  output logic [2:0]                            replay_slot,
  output lookup_t                               replay_request,
  input  logic                                  replay_issue,

  output logic [3:0]                            held_free,
  output logic                                  held_empty,
  output logic                                  recall_empty
);

  // ---------------------------------------------------------------- held slot codes
  localparam logic [1:0] SLOT_WAIT   = 2'd0;
  localparam logic [1:0] SLOT_READY  = 2'd1;
  localparam logic [1:0] SLOT_ISSUED = 2'd2;

  localparam logic [2:0] BLOCK_HELD           = 3'd0;
  localparam logic [2:0] BLOCK_RECALL         = 3'd1;
  localparam logic [2:0] BLOCK_BROADCAST      = 3'd2;
  localparam logic [2:0] BLOCK_RECALL_FREE    = 3'd3;
  localparam logic [2:0] BLOCK_BROADCAST_FREE = 3'd4;

  // ---------------------------------------------------------------- state
  logic [RECALL_ENTRIES-1:0]              recall_valid;
  logic [RECALL_ENTRIES-1:0][LINE_W-1:0]  recall_line;
  logic [RECALL_ENTRIES-1:0][5:0]         recall_count;
  logic [RECALL_ENTRIES-1:0]              recall_forward;

  logic [HELD_ENTRIES-1:0]                held_busy;
  logic [HELD_ENTRIES-1:0][1:0]           held_state;
  logic [HELD_ENTRIES-1:0]                held_tail;
  logic [HELD_ENTRIES-1:0][2:0]           held_block;
  logic [HELD_ENTRIES-1:0][ENTRY_W-1:0]   held_index;
  lookup_t [HELD_ENTRIES-1:0]             held_request;

  // ---------------------------------------------------------------- free entries
  logic [RECALL_ENTRIES-1:0] recall_free;
  logic                      recall_free_one;
  logic                      recall_free_two;
  logic [BCAST_ENTRIES-1:0]  broadcast_free;
  logic                      broadcast_free_one;
  logic                      broadcast_free_two;

  logic [31:0]               recall_valid_wide;

  assign recall_free = ~recall_valid;
  assign recall_valid_wide = 32'(recall_valid);
  assign recall_free_one = |recall_free;
  assign recall_free_two = at_least_two(32'(recall_free));
  assign broadcast_free = ~broadcast_valid;
  assign broadcast_free_one = |broadcast_free;
  assign broadcast_free_two = at_least_two(32'(broadcast_free));

  always_comb begin
    allocate_entry = '0;
    for (int e = RECALL_ENTRIES - 1; e >= 0; e--) begin
      if (recall_free[e]) begin
        allocate_entry = ENTRY_W'(e);
      end
    end
  end

  // ---------------------------------------------------------------- ordering check
  logic [LINE_W-1:0]         line;
  logic                      lookup;
  logic [HELD_ENTRIES-1:0]   held_match;
  logic [RECALL_ENTRIES-1:0] recall_match;
  logic [RECALL_ENTRIES-1:0] recall_wait;
  logic [BCAST_ENTRIES-1:0]  broadcast_match;
  logic                      new_recall_match;
  logic                      new_broadcast_match;
  logic                      recall_short;
  logic                      broadcast_short;

  assign line = {b3_op.request.tag, b3_op.request.set};
  assign lookup = b3_valid && (b3_op.kind == KIND_LOOKUP);

  // A replay is the oldest held lookup of its line, so it skips the held list.
  for (genvar h = 0; h < HELD_ENTRIES; h++) begin : g_held_match
    assign held_match[h] = held_busy[h] && held_tail[h] && !b3_op.replay
                        && (held_request[h].tag == b3_op.request.tag)
                        && (held_request[h].set == b3_op.request.set);
  end

  for (genvar e = 0; e < RECALL_ENTRIES; e++) begin : g_recall_match
    assign recall_match[e] = recall_valid[e] && (recall_line[e] == line);
  end

  for (genvar b = 0; b < BCAST_ENTRIES; b++) begin : g_broadcast_match
    assign broadcast_match[b] = broadcast_valid[b] && (broadcast_line[b] == line);
  end

  // A line can hold a FWD_SHARED entry and a victim recall entry at once.
  // The lookup waits on the victim recall first and checks again on replay.
  assign recall_wait = (|(recall_match & ~recall_forward)) ? (recall_match & ~recall_forward) : recall_match;

  assign new_recall_match = allocate_recall && (allocate_line == line);
  assign new_broadcast_match = allocate_broadcast && (allocate_broadcast_line == line);

  assign recall_short = need_recall && !(allocate_recall ? recall_free_two : recall_free_one);
  assign broadcast_short = need_broadcast && !(allocate_broadcast ? broadcast_free_two : broadcast_free_one);

  // blocker of a parked lookup
  logic               matched;
  logic [2:0]         block;
  logic [ENTRY_W-1:0] block_index;

  always_comb begin
    matched = (|held_match) || (|recall_match) || (|broadcast_match) || new_recall_match || new_broadcast_match;
    block = BLOCK_BROADCAST_FREE;
    block_index = '0;
    if (|held_match) begin
      block = BLOCK_HELD;
      block_index = ENTRY_W'(encode_eight(held_match));
    end else if (|recall_match) begin
      block = BLOCK_RECALL;
      for (int e = 0; e < RECALL_ENTRIES; e++) begin
        if (recall_wait[e]) begin
          block_index = block_index | ENTRY_W'(e);
        end
      end
    end else if (new_recall_match) begin
      block = BLOCK_RECALL;
      block_index = allocate_entry;
    end else if (|broadcast_match) begin
      block = BLOCK_BROADCAST;
      block_index = ENTRY_W'(encode_eight({4'b0, broadcast_match}));
    end else if (new_broadcast_match) begin
      block = BLOCK_BROADCAST;
      block_index = ENTRY_W'(allocate_broadcast_entry);
    end else if (recall_short) begin
      block = BLOCK_RECALL_FREE;
    end
  end

  assign park = lookup && (matched || recall_short || broadcast_short);

  // ---------------------------------------------------------------- held list
  logic [HELD_ENTRIES-1:0] held_release;
  logic [HELD_ENTRIES-1:0] held_ready;
  logic [2:0]              park_slot;
  logic [2:0]              free_slot;
  logic                    pass;

  assign free_slot = lowest_of_eight(~held_busy);
  assign park_slot = b3_op.replay ? b3_op.slot : free_slot;
  assign pass = lookup && b3_op.replay && !park;

  for (genvar h = 0; h < HELD_ENTRIES; h++) begin : g_release
    always_comb begin
      case (held_block[h])
        BLOCK_HELD:        held_release[h] = !held_busy[held_index[h][2:0]];
        BLOCK_RECALL:      held_release[h] = !recall_valid_wide[held_index[h]];
        BLOCK_BROADCAST:   held_release[h] = !broadcast_valid[held_index[h][1:0]];
        BLOCK_RECALL_FREE: held_release[h] = recall_free_one;
        default:           held_release[h] = broadcast_free_one;
      endcase
    end

    assign held_ready[h] = held_busy[h] && (held_state[h] == SLOT_READY);
  end

  // Replay candidate, chosen a cycle ahead so that issue starts from flops.
  // A staged slot stays ready until it issues.
  logic [HELD_ENTRIES-1:0] stage_mask;
  logic [2:0]              stage_slot;
  logic                    stage_load;

  assign stage_mask = held_ready & ~(replay_valid ? (8'b1 << replay_slot) : 8'b0);
  assign stage_slot = lowest_of_eight(stage_mask);
  assign stage_load = !replay_valid || replay_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (stage_load) begin
      replay_valid <= |stage_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      replay_slot <= stage_slot;
      replay_request <= held_request[stage_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_busy <= '0;
      held_state <= '0;
      held_tail <= '0;
    end else begin
      for (int h = 0; h < HELD_ENTRIES; h++) begin
        if (held_busy[h] && (held_state[h] == SLOT_WAIT) && held_release[h]) begin
          held_state[h] <= SLOT_READY;
        end
      end

      if (replay_issue) begin
        held_state[replay_slot] <= SLOT_ISSUED;
      end

      if (pass) begin
        held_busy[b3_op.slot] <= 1'b0;
      end

      if (park) begin
        held_busy[park_slot] <= 1'b1;
        held_state[park_slot] <= SLOT_WAIT;
        if (!b3_op.replay) begin
          held_tail[park_slot] <= 1'b1;
        end
        if (|held_match) begin
          held_tail[block_index[2:0]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      held_block[park_slot] <= block;
      held_index[park_slot] <= block_index;
      held_request[park_slot] <= b3_op.request;
    end
  end

  // ---------------------------------------------------------------- recall entries
  logic [RECALL_ENTRIES-1:0] recall_ack;
  logic [RECALL_ENTRIES-1:0] recall_allocate;

  always_comb begin
    for (int e = 0; e < RECALL_ENTRIES; e++) begin
      recall_ack[e] = ack_valid && (ack_entry == ENTRY_W'(e));
      recall_allocate[e] = allocate_recall && (allocate_entry == ENTRY_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_valid <= '0;
    end else begin
      for (int e = 0; e < RECALL_ENTRIES; e++) begin
        if (recall_ack[e] && (recall_count[e] == 6'd1)) begin
          recall_valid[e] <= 1'b0;
        end
        if (recall_allocate[e]) begin
          recall_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECALL_ENTRIES; e++) begin
      if (recall_ack[e]) begin
        recall_count[e] <= recall_count[e] - 1'b1;
      end
      if (recall_allocate[e]) begin
        recall_line[e] <= allocate_line;
        recall_count[e] <= allocate_count;
        recall_forward[e] <= allocate_forward;
      end
    end
  end

  // ---------------------------------------------------------------- status
  assign held_free = 4'(count_ones({24'b0, ~held_busy}));
  assign held_empty = !(|held_busy);
  assign recall_empty = !(|recall_valid);

endmodule
