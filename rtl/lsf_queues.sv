// ============================================================================
// lsf_queues.sv : output queues, snoop replies and broadcast table
// ============================================================================

module lsf_queues
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    memory_busy,

  output logic                                    rsp_valid,
  output logic [BANK_RSP_W-1:0]                   rsp_data,
  input  logic                                    rsp_credit,
  output logic                                    snp_valid,
  output logic [BANK_SNP_W-1:0]                   snp_data,
  input  logic                                    snp_credit,
  input  logic                                    srp_valid,
  input  logic [BANK_SRP_W-1:0]                   srp_data,
  output logic                                    srp_credit,

  input  logic                                    rsp_push,
  input  logic [BANK_RSP_W-1:0]                   rsp_message,
  input  logic [1:0]                              snp_push,
  input  logic [1:0][BANK_SNP_W-1:0]              snp_message,
  output logic [3:0]                              rsp_queue_count,
  output logic [3:0]                              snp_queue_count,
  input  logic [LINKS-1:0][SEQ_W-1:0]             response_bound,
  output logic [LINKS-1:0]                        snoop_lag,

  output logic                                    ack_valid,
  output logic [ENTRY_W-1:0]                      ack_entry,

  input  logic                                    allocate_broadcast,
  input  logic [LINE_W-1:0]                       allocate_line,
  input  logic [2:0]                              allocate_way,
  input  logic [4:0]                              allocate_core,
  input  logic                                    allocate_invalidate,
  output logic [1:0]                              allocate_entry,
  output logic [BCAST_ENTRIES-1:0]                broadcast_valid,
  output logic [BCAST_ENTRIES-1:0][LINE_W-1:0]    broadcast_line,
  output logic [BCAST_ENTRIES-1:0][2:0]           broadcast_way,

  output logic                                    find_valid,
  output logic [1:0]                              find_entry,
  output logic [TAG_W-1:0]                        find_tag,
  output logic [SET_W-1:0]                        find_set,
  output logic [2:0]                              find_way,
  output logic [CORES-1:0]                        find_cores,
  output logic                                    find_first,
  input  logic                                    find_issue,
  input  logic [BCAST_ENTRIES-1:0]                find_done
);

  // ---------------------------------------------------------------- response queue
  logic [BANK_RSP_W-1:0] rsp_entry [RSP_QUEUE_ENTRIES];
  logic [2:0]            rsp_head;
  logic [2:0]            rsp_tail;
  logic [CREDIT_W-1:0]   rsp_credits;
  logic                  rsp_credit_in;
  logic                  rsp_send;

  function automatic logic [2:0] rsp_next(input logic [2:0] index);
    return (index == 3'(RSP_QUEUE_ENTRIES - 1)) ? 3'd0 : index + 1'b1;
  endfunction

  assign rsp_send = (rsp_queue_count != 4'd0) && (rsp_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_head <= '0;
      rsp_tail <= '0;
      rsp_queue_count <= '0;
      rsp_credits <= '0;
      rsp_credit_in <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (rsp_push) begin
        rsp_tail <= rsp_next(rsp_tail);
      end
      if (rsp_send) begin
        rsp_head <= rsp_next(rsp_head);
      end
      rsp_queue_count <= rsp_queue_count + 4'(rsp_push) - 4'(rsp_send);
      rsp_credit_in <= rsp_credit;
      rsp_credits <= rsp_credits + CREDIT_W'(rsp_credit_in) - CREDIT_W'(rsp_send);
      rsp_valid <= rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_entry[rsp_tail] <= rsp_message;
    end
    if (rsp_send) begin
      rsp_data <= rsp_entry[rsp_head];
    end
  end

  // ---------------------------------------------------------------- snoop queue
  logic [BANK_SNP_W-1:0] snp_entry [SNP_QUEUE_ENTRIES];
  logic [2:0]            snp_head;
  logic [2:0]            snp_tail;
  logic [CREDIT_W-1:0]   snp_credits;
  logic                  snp_credit_in;
  logic                  snp_send;
  logic [3:0]            snp_added;

  assign snp_send = (snp_queue_count != 4'd0) && (snp_credits != '0);
  assign snp_added = 4'(snp_push[0]) + 4'(snp_push[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_head <= '0;
      snp_tail <= '0;
      snp_queue_count <= '0;
      snp_credits <= '0;
      snp_credit_in <= 1'b0;
      snp_valid <= 1'b0;
    end else begin
      snp_tail <= snp_tail + 3'(snp_added);
      if (snp_send) begin
        snp_head <= snp_head + 1'b1;
      end
      snp_queue_count <= snp_queue_count + snp_added - 4'(snp_send);
      snp_credit_in <= snp_credit;
      snp_credits <= snp_credits + CREDIT_W'(snp_credit_in) - CREDIT_W'(snp_send);
      snp_valid <= snp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_push[0]) begin
      snp_entry[snp_tail] <= snp_message[0];
    end
    if (snp_push[1]) begin
      snp_entry[snp_tail + 1'b1] <= snp_message[1];
    end
    if (snp_send) begin
      snp_data <= snp_entry[snp_head];
    end
  end

  // ---------------------------------------------------------------- snoops held by the top
  // A sent snoop is followed until the top returns its credit, which the top
  // does once every link copy has been taken for sending. The first credits
  // are the initial ones of the top's fan-out queue and follow no snoop.
  localparam int FLIGHT_ENTRIES = TOP_SNP_CREDITS;
  localparam int FLIGHT_W       = $clog2(FLIGHT_ENTRIES + 1);

  logic [FLIGHT_ENTRIES-1:0][LINKS-1:0]             flight_links;
  logic [FLIGHT_ENTRIES-1:0][LINKS-1:0][SEQ_W-1:0]  flight_stamps;
  logic [FLIGHT_W-1:0]                              flight_count;
  logic [FLIGHT_W-1:0]                              initial_owed;
  logic                                             flight_retire;
  logic [FLIGHT_W-1:0]                              flight_slot;

  function automatic logic [LINKS-1:0] snoop_links(input logic [BANK_SNP_W-1:0] snoop);
    logic [3:0]       opcode;
    logic [LINKS-1:0] links;

    opcode = snoop[BSNP_OP_LO +: 4];
    for (int l = 0; l < LINKS; l++) begin
      links[l] = (opcode == SNP_BCAST_READ) || (opcode == SNP_BCAST_INV) || (|snoop[BSNP_VEC_LO + 8 * l +: 8]);
    end
    return links;
  endfunction

  assign flight_retire = snp_credit_in && (initial_owed == '0);
  assign flight_slot = flight_count - FLIGHT_W'(flight_retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= '0;
      initial_owed <= FLIGHT_W'(FLIGHT_ENTRIES);
    end else begin
      flight_count <= flight_count + FLIGHT_W'(snp_send) - FLIGHT_W'(flight_retire);
      if (snp_credit_in && (initial_owed != '0)) begin
        initial_owed <= initial_owed - 1'b1;
      end
    end
  end

  // oldest first, in entry 0
  always_ff @(posedge clk) begin
    if (flight_retire) begin
      for (int i = 0; i < FLIGHT_ENTRIES - 1; i++) begin
        flight_links[i] <= flight_links[i + 1];
        flight_stamps[i] <= flight_stamps[i + 1];
      end
    end
    if (snp_send) begin
      flight_links[flight_slot] <= snoop_links(snp_entry[snp_head]);
      flight_stamps[flight_slot] <= snp_entry[snp_head][BSNP_STAMP_LO +: LINKS * SEQ_W];
    end
  end

  // ---------------------------------------------------------------- snoop lag
  logic [SNP_QUEUE_ENTRIES-1:0] queue_held;

  for (genvar i = 0; i < SNP_QUEUE_ENTRIES; i++) begin : g_queue_held
    assign queue_held[i] = {1'b0, 3'(i) - snp_head} < snp_queue_count;
  end

  function automatic logic [LINKS-1:0] snoop_far(input logic [LINKS-1:0]            links,
                                                 input logic [LINKS-1:0][SEQ_W-1:0] stamps,
                                                 input logic [LINKS-1:0][SEQ_W-1:0] bound);
    logic [SEQ_W-1:0] distance;
    logic [LINKS-1:0] far;

    for (int l = 0; l < LINKS; l++) begin
      distance = bound[l] - stamps[l];
      far[l] = links[l] && (distance >= SEQ_W'(16));
    end
    return far;
  endfunction

  always_comb begin
    snoop_lag = '0;
    for (int i = 0; i < SNP_QUEUE_ENTRIES; i++) begin
      if (queue_held[i]) begin
        snoop_lag = snoop_lag | snoop_far(snoop_links(snp_entry[i]), snp_entry[i][BSNP_STAMP_LO +: LINKS * SEQ_W],
                                          response_bound);
      end
    end
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      if (FLIGHT_W'(i) < flight_count) begin
        snoop_lag = snoop_lag | snoop_far(flight_links[i], flight_stamps[i], response_bound);
      end
    end
  end

  // ---------------------------------------------------------------- snoop replies
  logic                  reply_valid;
  logic [1:0]            reply_opcode;
  logic [4:0]            reply_core;
  logic [ENTRY_W-1:0]    reply_entry;
  logic [2:0]            reply_owed;
  logic                  reply_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= srp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (srp_valid) begin
      reply_opcode <= srp_data[BSRP_OP_LO +: 2];
      reply_core <= srp_data[BSRP_CORE_LO +: 5];
      reply_entry <= srp_data[BSRP_ENTRY_LO +: ENTRY_W];
    end
  end

  // Replies are recorded in the cycle they arrive, so a credit goes back
  // for each one without a reply queue.
  assign reply_credit = (reply_owed != 3'd0) && !memory_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_owed <= 3'(SRP_CREDITS);
      srp_credit <= 1'b0;
    end else begin
      reply_owed <= reply_owed + 3'(reply_valid) - 3'(reply_credit);
      srp_credit <= reply_credit;
    end
  end

  assign ack_valid = reply_valid && (reply_opcode == BSRP_ACK);
  assign ack_entry = reply_entry;

  logic [BCAST_ENTRIES-1:0] reply_find;
  logic [BCAST_ENTRIES-1:0] reply_complete;

  always_comb begin
    reply_find = '0;
    reply_complete = '0;
    if (reply_valid && (reply_opcode == BSRP_FIND)) begin
      reply_find[reply_entry[1:0]] = 1'b1;
    end
    if (reply_valid && (reply_opcode == BSRP_COMPLETE)) begin
      reply_complete[reply_entry[1:0]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- broadcast table
  logic [BCAST_ENTRIES-1:0]            broadcast_invalidate;
  logic [BCAST_ENTRIES-1:0][4:0]       broadcast_core;
  logic [BCAST_ENTRIES-1:0][CORES-1:0] broadcast_found;
  logic [BCAST_ENTRIES-1:0]            broadcast_seen;
  logic [BCAST_ENTRIES-1:0]            broadcast_first;
  logic [BCAST_ENTRIES-1:0]            broadcast_complete;
  logic [BCAST_ENTRIES-1:0]            broadcast_busy;
  logic [BCAST_ENTRIES-1:0]            broadcast_waiting;
  logic [BCAST_ENTRIES-1:0]            broadcast_retire;
  logic [BCAST_ENTRIES-1:0]            counted_find;

  assign allocate_entry = lowest_of_four(~broadcast_valid);

  logic [BCAST_ENTRIES-1:0][CORES-1:0] found_next;
  logic [CORES-1:0]                    reply_bit;

  assign reply_bit = 32'b1 << reply_core;

  // An issued find clears only the cores that it carries.
  for (genvar b = 0; b < BCAST_ENTRIES; b++) begin : g_entry
    assign counted_find[b] = reply_find[b] && (reply_core != broadcast_core[b]);
    assign broadcast_waiting[b] = broadcast_valid[b] && !broadcast_busy[b]
                               && ((|broadcast_found[b]) || broadcast_first[b]);
    assign broadcast_retire[b] = broadcast_valid[b] && broadcast_complete[b] && !broadcast_busy[b]
                              && !(|broadcast_found[b]) && !broadcast_first[b];
    assign found_next[b] = (broadcast_found[b] & ~((find_issue && (find_entry == 2'(b))) ? find_cores : '0))
                         | ((counted_find[b] && !broadcast_invalidate[b]) ? reply_bit : '0);
  end

  // Find candidate, chosen a cycle ahead so that issue starts from flops.
  // Cores that arrive after it is chosen wait for the next find.
  logic [BCAST_ENTRIES-1:0] stage_mask;
  logic [1:0]               stage_entry;
  logic                     stage_load;
  logic [LINE_W-1:0]        stage_line;

  assign stage_mask = broadcast_waiting & ~(find_valid ? (4'b1 << find_entry) : 4'b0);
  assign stage_entry = lowest_of_four(stage_mask);
  assign stage_load = !find_valid || find_issue;
  assign stage_line = broadcast_line[stage_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_valid <= 1'b0;
    end else if (stage_load) begin
      find_valid <= |stage_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      find_entry <= stage_entry;
      find_tag <= stage_line[LINE_W-1:SET_W];
      find_set <= stage_line[SET_W-1:0];
      find_way <= broadcast_way[stage_entry];
      find_cores <= broadcast_found[stage_entry];
      find_first <= broadcast_first[stage_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= '0;
      broadcast_busy <= '0;
      broadcast_found <= '0;
      broadcast_seen <= '0;
      broadcast_first <= '0;
      broadcast_complete <= '0;
    end else begin
      broadcast_found <= found_next;
      for (int b = 0; b < BCAST_ENTRIES; b++) begin
        if (find_issue && (find_entry == 2'(b))) begin
          broadcast_busy[b] <= 1'b1;
          if (find_first) begin
            broadcast_first[b] <= 1'b0;
          end
        end
        if (find_done[b]) begin
          broadcast_busy[b] <= 1'b0;
        end
        if (counted_find[b]) begin
          broadcast_seen[b] <= 1'b1;
          if (!broadcast_seen[b]) begin
            broadcast_first[b] <= 1'b1;
          end
        end
        if (reply_complete[b]) begin
          broadcast_complete[b] <= 1'b1;
        end
        if (broadcast_retire[b]) begin
          broadcast_valid[b] <= 1'b0;
        end
      end

      if (allocate_broadcast) begin
        broadcast_valid[allocate_entry] <= 1'b1;
        broadcast_busy[allocate_entry] <= 1'b0;
        broadcast_found[allocate_entry] <= '0;
        broadcast_seen[allocate_entry] <= 1'b0;
        broadcast_first[allocate_entry] <= 1'b0;
        broadcast_complete[allocate_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_broadcast) begin
      broadcast_line[allocate_entry] <= allocate_line;
      broadcast_way[allocate_entry] <= allocate_way;
      broadcast_core[allocate_entry] <= allocate_core;
      broadcast_invalidate[allocate_entry] <= allocate_invalidate;
    end
  end

endmodule
