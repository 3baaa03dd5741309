// ============================================================================
// lsf_bank_smoke_tb.sv : directed smoke cases for one bank
// ============================================================================

module lsf_bank_smoke_tb;

  import lsf_pkg::*;

  // ================================================================= clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                  req_valid = 1'b0;
  logic [REQ_W-1:0]      req_data = '0;
  logic                  req_credit;
  logic                  rsp_valid;
  logic [BANK_RSP_W-1:0] rsp_data;
  logic                  rsp_credit = 1'b0;
  logic                  snp_valid;
  logic [BANK_SNP_W-1:0] snp_data;
  logic                  snp_credit = 1'b0;
  logic                  srp_valid = 1'b0;
  logic [BANK_SRP_W-1:0] srp_data = '0;
  logic                  srp_credit;
  logic                  bist_busy;
  logic                  bist_fail;
  logic [3:0]            scan_out;

  lsf_bank #(
    .RECALL_ENTRIES (16)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .snp_valid  (snp_valid),
    .snp_data   (snp_data),
    .snp_credit (snp_credit),
    .srp_valid  (srp_valid),
    .srp_data   (srp_data),
    .srp_credit (srp_credit),
    .bist_busy  (bist_busy),
    .bist_fail  (bist_fail)
  );

  // ================================================================= bench state
  int cycle = 0;
  int lag_count = 0;
  int errors = 0;
  int request_credits = 0;
  int reply_credits = 0;
  int rsp_owed = 0;
  int snp_owed = 0;
  int credits_during_init = 0;
  int lookups_sent = 0;
  int broadcasts_seen = 0;
  int recall_entries_seen = 0;
  int last_sequence [LINKS];

  logic [BANK_RSP_W-1:0] responses [$];
  int                    response_cycles [$];
  logic [BANK_SNP_W-1:0] snoops [$];
  int                    snoop_cycles [$];

  // snoop reply behaviour
  int          ack_delay = 8;
  int          ack_spacing = 0;
  bit          hold_acks = 1'b0;
  bit          hold_snoop_credits = 1'b0;
  int          complete_delay = 12;
  logic [31:0] find_cores = '0;

  logic [BANK_SRP_W-1:0] reply_data [$];
  int                    reply_due [$];
  int                    last_ack_cycle = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ================================================================= monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_credit) begin
      request_credits++;
      if (bist_busy) begin
        credits_during_init++;
      end
    end
    if (srp_credit) begin
      reply_credits++;
    end
    if (rsp_valid) begin
      last_sequence[rsp_data[65:64]] = int'(rsp_data[25:20]);
      responses.push_back(rsp_data);
      response_cycles.push_back(cycle);
      rsp_owed++;
    end
    if (snp_valid) begin
      snoops.push_back(snp_data);
      snoop_cycles.push_back(cycle);
      snp_owed++;
      answer_snoop(snp_data);
    end
  end

  // credits back to the bank, one a cycle
  always @(negedge clk) begin
    rsp_credit = 1'b0;
    snp_credit = 1'b0;
    if (rst_n && (rsp_owed > 0)) begin
      rsp_credit = 1'b1;
      rsp_owed--;
    end
    if (rst_n && (snp_owed > 0) && !hold_snoop_credits) begin
      snp_credit = 1'b1;
      snp_owed--;
    end
  end

  // snoop replies, the first one that is due
  always @(negedge clk) begin
    srp_valid = 1'b0;
    if (rst_n && (reply_credits > 0)) begin
      for (int i = 0; i < reply_due.size(); i++) begin
        if ((reply_due[i] <= cycle) && !(hold_acks && (reply_data[i][1:0] == BSRP_ACK))) begin
          srp_valid = 1'b1;
          srp_data = reply_data[i];
          if (reply_data[i][1:0] == BSRP_ACK) begin
            last_ack_cycle = cycle;
          end
          reply_data.delete(i);
          reply_due.delete(i);
          reply_credits--;
          break;
        end
      end
    end
  end

  function automatic void queue_reply(input logic [1:0] opcode, input int core, input int entry, input int due);
    reply_data.push_back({5'(entry), 5'(core), opcode});
    reply_due.push_back(due);
  endfunction

  function automatic void answer_snoop(input logic [BANK_SNP_W-1:0] snoop);
    logic [3:0]  opcode;
    logic [31:0] targets;
    int          entry;
    int          due;

    opcode = snoop[BSNP_OP_LO +: 4];
    targets = snoop[BSNP_VEC_LO +: 32];
    entry = int'(snoop[BSNP_ENTRY_LO +: 5]);
    if (opcode == SNP_FWD_SHARED) begin
      recall_entries_seen++;
      for (int c = 0; c < 32; c++) begin
        if (targets[c]) begin
          queue_reply(BSRP_ACK, c, entry, cycle + ack_delay);
        end
      end
    end
    if (opcode == SNP_RECALL) begin
      recall_entries_seen++;
      due = cycle + ack_delay;
      for (int c = 0; c < 32; c++) begin
        if (targets[c]) begin
          queue_reply(BSRP_ACK, c, entry, due);
          due = due + ack_spacing;
        end
      end
    end
    if ((opcode == SNP_BCAST_READ) || (opcode == SNP_BCAST_INV)) begin
      broadcasts_seen++;
      for (int c = 0; c < 32; c++) begin
        if (find_cores[c]) begin
          queue_reply(BSRP_FIND, c, entry, cycle + 4);
        end
      end
      queue_reply(BSRP_COMPLETE, 0, entry, cycle + complete_delay);
    end
  endfunction

  // ================================================================= requests
  function automatic logic [REQ_W-1:0] make_request(input logic [3:0] opcode, input int core, input int txn,
                                                    input int link, input logic [28:0] tag, input logic [7:0] set);
    logic [REQ_W-1:0] request;

    request = '0;
    request[REQ_OP_LO +: 4] = opcode;
    request[REQ_CORE_LO +: 5] = 5'(core);
    request[REQ_TXN_LO +: 8] = 8'(txn);
    request[REQ_ADDR_LO +: 40] = {tag, set, 3'b0};
    request[REQ_LINK_LO +: 2] = 2'(link);
    return request;
  endfunction

  function automatic logic [REQ_W-1:0] make_config(input logic [3:0] opcode, input int core, input logic [7:0] index,
                                                   input logic [31:0] data);
    logic [REQ_W-1:0] request;

    request = '0;
    request[REQ_OP_LO +: 4] = opcode;
    request[REQ_CORE_LO +: 5] = 5'(core);
    request[REQ_REG_LO +: 8] = index;
    request[REQ_WDATA_LO +: 32] = data;
    return request;
  endfunction

  int sent_cycle = 0;

  task automatic send(input logic [REQ_W-1:0] request);
    while (request_credits == 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    req_valid = 1'b1;
    req_data = request;
    request_credits--;
    if (request[3:0] <= OP_EVICT_DIRTY) begin
      lookups_sent++;
    end
    @(posedge clk);
    sent_cycle = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // ================================================================= checks
  logic [BANK_RSP_W-1:0] response;
  int                    response_cycle;
  logic [BANK_SNP_W-1:0] snoop;
  int                    snoop_cycle;

  task automatic next_response(input string name);
    int waited;

    waited = 0;
    while ((responses.size() == 0) && (waited < 4000)) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail({name, ": no response"});
      response = '0;
      response_cycle = 0;
    end else begin
      response = responses.pop_front();
      response_cycle = response_cycles.pop_front();
    end
  endtask

  task automatic expect_response(input string name, input logic [3:0] opcode, input int core, input int snoop_count,
                                 input logic broadcast);
    next_response(name);
    if (response[3:0] != opcode) begin
      fail($sformatf("%s: opcode %0d, expected %0d", name, response[3:0], opcode));
    end
    if (int'(response[8:4]) != core) begin
      fail($sformatf("%s: core %0d, expected %0d", name, response[8:4], core));
    end
    if (int'(response[32:27]) != snoop_count) begin
      fail($sformatf("%s: snoops %0d, expected %0d", name, response[32:27], snoop_count));
    end
    if (response[33] != broadcast) begin
      fail($sformatf("%s: bcast %0d, expected %0d", name, response[33], broadcast));
    end
  endtask

  task automatic next_snoop(input string name);
    int waited;

    waited = 0;
    while ((snoops.size() == 0) && (waited < 4000)) begin
      @(posedge clk);
      waited++;
    end
    if (snoops.size() == 0) begin
      fail({name, ": no snoop"});
      snoop = '0;
    end else begin
      snoop = snoops.pop_front();
      snoop_cycle = snoop_cycles.pop_front();
    end
  endtask

  task automatic expect_snoop(input string name, input logic [3:0] opcode, input logic [31:0] targets);
    next_snoop(name);
    if (snoop[BSNP_OP_LO +: 4] != opcode) begin
      fail($sformatf("%s: snoop opcode %0d, expected %0d", name, snoop[BSNP_OP_LO +: 4], opcode));
    end
    if (snoop[BSNP_VEC_LO +: 32] != targets) begin
      fail($sformatf("%s: snoop targets %08h, expected %08h", name, snoop[BSNP_VEC_LO +: 32], targets));
    end
  endtask

  task automatic expect_quiet(input string name);
    repeat (20) @(posedge clk);
    if (snoops.size() != 0) begin
      fail($sformatf("%s: %0d unexpected snoops", name, snoops.size()));
      snoops.delete();
      snoop_cycles.delete();
    end
  endtask

  // Twenty lookups on a link whose snoop is held must stop short of a
  // response 16 past the snoop's stamp, then finish once the top frees it.
  task automatic lag_round(input string name, input int link, input int core, input logic [28:0] tag,
                           input logic [7:0] set, input int stamp);
    fork
      for (int i = 0; i < 20; i++) begin
        send(make_request(OP_RD_SHARED, core, 200 + i, link, tag + 29'(i), set + 8'(i)));
      end
    join_none
    repeat (80) @(posedge clk);

    lag_count = responses.size();
    for (int i = 0; i < lag_count; i++) begin
      next_response(name);
      if (((int'(response[25:20]) - stamp + 64) % 64) > 15) begin
        fail($sformatf("%s: response %0d formed past a held snoop of stamp %0d", name, response[25:20], stamp));
      end
    end
    if ((lag_count < 12) || (lag_count >= 20)) begin
      fail($sformatf("%s: %0d responses formed past a held snoop", name, lag_count));
    end

    snoops.delete();
    snoop_cycles.delete();
    hold_snoop_credits = 1'b0;
    drain(20 - lag_count);
    wait fork;
  endtask

  task automatic drain(input int count);
    for (int i = 0; i < count; i++) begin
      next_response("drain");
    end
  endtask

  task automatic wait_idle();
    int waited;

    waited = 0;
    while (((reply_due.size() != 0) || !dut.bank_empty) && (waited < 4000)) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  // ================================================================= cases
  logic [28:0] victim_tag;
  logic [7:0]  victim_set;
  int          init_cycles;
  int          recall_entry;
  int          recall_cycle;
  int          latency;
  int          lag_stamp;
  int          release_cycle;
  logic [31:0] bist_status;

  initial begin
    // ---------------------------------------------------------- reset and initialization
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rsp_owed = TOP_RSP_CREDITS;
    snp_owed = TOP_SNP_CREDITS;
    init_cycles = 0;
    @(posedge clk);
    while (bist_busy) begin
      init_cycles++;
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if ((init_cycles < 256) || (init_cycles > 260)) begin
      fail($sformatf("initialization took %0d cycles", init_cycles));
    end
    if (request_credits != 4) begin
      fail($sformatf("%0d request credits after initialization", request_credits));
    end
    if (reply_credits != 4) begin
      fail($sformatf("%0d snoop reply credits after initialization", reply_credits));
    end
    if (credits_during_init != 0) begin
      fail("credit returned during initialization");
    end
    $display("case reset: initialization %0d cycles", init_cycles);

    // ---------------------------------------------------------- RD_SHARED miss then hit
    send(make_request(OP_RD_SHARED, 1, 1, 0, 29'h100, 8'h10));
    expect_response("shared miss", RSP_GRANT_SHARED, 1, 0, 1'b0);
    latency = response_cycle - sent_cycle;
    if (latency != 6) begin
      fail($sformatf("miss latency %0d edges", latency));
    end
    if (response[25:20] != 6'd1) begin
      fail($sformatf("first sequence number %0d", response[25:20]));
    end
    send(make_request(OP_RD_SHARED, 2, 2, 0, 29'h100, 8'h10));
    expect_response("shared hit", RSP_GRANT_SHARED, 2, 0, 1'b0);
    if (response[25:20] != 6'd2) begin
      fail($sformatf("second sequence number %0d", response[25:20]));
    end
    send(make_request(OP_RD_SHARED, 1, 3, 0, 29'h100, 8'h10));
    expect_response("shared hit unchanged", RSP_GRANT_SHARED, 1, 0, 1'b0);
    expect_quiet("shared");
    $display("case shared: miss answered after %0d edges", latency);

    // ---------------------------------------------------------- RD_UNIQUE with sharers
    send(make_request(OP_RD_UNIQUE, 3, 4, 0, 29'h100, 8'h10));
    expect_response("unique", RSP_GRANT_UNIQUE, 3, 2, 1'b0);
    expect_snoop("unique", SNP_INV, 32'h0000_0006);
    if (snoop[BSNP_STAMP_LO +: 6] != response[25:20]) begin
      fail($sformatf("snoop stamp %0d, response sequence %0d", snoop[BSNP_STAMP_LO +: 6], response[25:20]));
    end
    send(make_request(OP_RD_SHARED, 9, 5, 1, 29'h100, 8'h10));
    expect_response("forward", RSP_GRANT_SHARED, 9, 1, 1'b0);
    expect_snoop("forward", SNP_FWD_SHARED, 32'h0000_0008);
    if (response[25:20] != 6'd1) begin
      fail($sformatf("link 1 sequence number %0d", response[25:20]));
    end
    if (snoop[BSNP_STAMP_LO +: 12] != {6'd1, 6'd4}) begin
      fail($sformatf("forward stamps %03h", snoop[BSNP_STAMP_LO +: 12]));
    end
    if (int'(snoop[BSNP_ENTRY_LO +: 5]) >= 16) begin
      fail($sformatf("forward entry %0d", snoop[BSNP_ENTRY_LO +: 5]));
    end
    wait_idle();
    $display("case unique: INV and FWD_SHARED checked");

    // ---------------------------------------------------------- owned victim recall
    ack_delay = 40;
    for (int i = 0; i < 8; i++) begin
      send(make_request(OP_RD_UNIQUE, i, 16 + i, 0, 29'h200 + 29'(4 * i), 8'h20));
    end
    drain(8);
    expect_quiet("fill");
    send(make_request(OP_RD_UNIQUE, 8, 30, 1, 29'h240, 8'h20));
    expect_response("install over owner", RSP_GRANT_UNIQUE, 8, 0, 1'b0);
    next_snoop("owner recall");
    victim_tag = snoop[BSNP_TAG_LO +: 29];
    victim_set = snoop[BSNP_SET_LO +: 8];
    if ((snoop[BSNP_OP_LO +: 4] != SNP_RECALL) || (victim_set != 8'h20) || ($countones(snoop[BSNP_VEC_LO +: 32]) != 1)) begin
      fail("owner recall snoop");
    end
    send(make_request(OP_RD_SHARED, 20, 31, 2, victim_tag, victim_set));
    expect_response("lookup behind recall", RSP_GRANT_SHARED, 20, 0, 1'b0);
    if (response_cycle <= last_ack_cycle) begin
      fail("lookup answered before the recall acknowledgement");
    end
    ack_delay = 8;
    wait_idle();
    snoops.delete();
    snoop_cycles.delete();
    $display("case recall: victim tag %h held until its acknowledgement", victim_tag);

    // ---------------------------------------------------------- broadcast with finds
    for (int i = 0; i < 8; i++) begin
      send(make_request(OP_RD_SHARED, 4, 40 + i, 0, 29'h301 + 29'(4 * i), 8'h30));
    end
    drain(8);
    send(make_request(OP_RD_SHARED, 4, 48, 0, 29'h402, 8'h30));
    expect_response("clean drop", RSP_GRANT_SHARED, 4, 0, 1'b0);
    expect_quiet("clean drop");
    find_cores = 32'h0000_1020;
    send(make_request(OP_RD_SHARED, 5, 49, 0, 29'h501, 8'h30));
    expect_response("broadcast", RSP_GRANT_SHARED, 5, 0, 1'b1);
    expect_snoop("broadcast", SNP_BCAST_READ, 32'hFFFF_FFFF);
    if (int'(snoop[BSNP_ENTRY_LO +: 5]) < BCAST_BASE) begin
      fail("broadcast entry number");
    end
    send(make_request(OP_RD_UNIQUE, 13, 50, 1, 29'h501, 8'h30));
    expect_response("after broadcast", RSP_GRANT_UNIQUE, 13, 2, 1'b0);
    expect_snoop("after broadcast", SNP_INV, 32'h0000_1020);
    find_cores = '0;
    $display("case broadcast: find from core 12 recorded, requester find ignored");

    // ---------------------------------------------------------- saturated victim with two sharers
    for (int i = 0; i < 72; i++) begin
      if (i == 71) begin
        ack_delay = 5;
        ack_spacing = 60;
      end
      send(make_request(OP_RD_SHARED, 5, i, 0, 29'h600 + 29'(4 * i), 8'h40));
      send(make_request(OP_RD_SHARED, 6, i, 1, 29'h600 + 29'(4 * i), 8'h40));
      drain(2);
    end
    repeat (5) @(posedge clk);
    victim_tag = '0;
    recall_cycle = 0;
    while (snoops.size() != 0) begin
      next_snoop("saturated");
      if (snoop[BSNP_OP_LO +: 4] == SNP_RECALL) begin
        victim_tag = snoop[BSNP_TAG_LO +: 29];
        recall_entry = int'(snoop[BSNP_ENTRY_LO +: 5]);
        recall_cycle = snoop_cycle;
        if (snoop[BSNP_VEC_LO +: 32] != 32'h0000_0060) begin
          fail($sformatf("saturated recall targets %08h", snoop[BSNP_VEC_LO +: 32]));
        end
      end
    end
    if (victim_tag == '0) begin
      fail("no recall of a saturated clean victim");
    end

    // the two acknowledgements arrive 60 cycles apart
    send(make_request(OP_RD_SHARED, 7, 102, 0, victim_tag, 8'h40));
    expect_response("behind two-sharer recall", RSP_GRANT_SHARED, 7, 0, 1'b1);
    if (response_cycle < recall_cycle + 65) begin
      fail($sformatf("lookup answered %0d cycles after a two-sharer recall", response_cycle - recall_cycle));
    end
    ack_delay = 8;
    ack_spacing = 0;
    wait_idle();
    snoops.delete();
    snoop_cycles.delete();
    $display("case saturated: recall entry %0d to cores 5 and 6, lookup held %0d cycles", recall_entry,
             response_cycle - recall_cycle);

    // ---------------------------------------------------------- FWD_SHARED entry and its ACK
    send(make_request(OP_RD_UNIQUE, 10, 70, 1, 29'h180, 8'h18));
    expect_response("owner", RSP_GRANT_UNIQUE, 10, 0, 1'b0);
    hold_acks = 1'b1;
    send(make_request(OP_RD_SHARED, 3, 71, 0, 29'h180, 8'h18));
    expect_response("forward reader", RSP_GRANT_SHARED, 3, 1, 1'b0);
    expect_snoop("forward reader", SNP_FWD_SHARED, 32'h0000_0400);
    recall_entry = int'(snoop[BSNP_ENTRY_LO +: 5]);
    if (recall_entry >= 16) begin
      fail($sformatf("forward entry %0d", recall_entry));
    end
    if (snoop[BSNP_STAMP_LO +: 6] != response[25:20]) begin
      fail($sformatf("forward stamp %0d, response sequence %0d", snoop[BSNP_STAMP_LO +: 6], response[25:20]));
    end
    send(make_request(OP_RD_SHARED, 20, 72, 2, 29'h180, 8'h18));
    send(make_request(OP_RD_SHARED, 21, 73, 2, 29'h181, 8'h19));
    expect_response("other line", RSP_GRANT_SHARED, 21, 0, 1'b0);
    repeat (40) @(posedge clk);
    if (responses.size() != 0) begin
      fail("lookup answered while its line waits for the FWD_SHARED acknowledgement");
    end
    hold_acks = 1'b0;
    expect_response("behind forward", RSP_GRANT_SHARED, 20, 0, 1'b0);
    if (response_cycle <= last_ack_cycle) begin
      fail("lookup answered before the FWD_SHARED acknowledgement");
    end
    wait_idle();
    expect_quiet("forward");
    $display("case forward: entry %0d held the line until the owner's ACK", recall_entry);

    // ---------------------------------------------------------- FWD_SHARED with no free entry
    hold_acks = 1'b1;
    for (int i = 0; i < 17; i++) begin
      send(make_request(OP_RD_UNIQUE, 8 + (i % 8), 80 + i, 1, 29'h900 + 29'(i), 8'h50 + 8'(i)));
      expect_response("full owner", RSP_GRANT_UNIQUE, 8 + (i % 8), 0, 1'b0);
    end
    for (int i = 0; i < 16; i++) begin
      send(make_request(OP_RD_SHARED, i % 8, 100 + i, 0, 29'h900 + 29'(i), 8'h50 + 8'(i)));
      expect_response("full reader", RSP_GRANT_SHARED, i % 8, 1, 1'b0);
    end
    send(make_request(OP_RD_SHARED, 7, 116, 0, 29'h910, 8'h60));
    repeat (40) @(posedge clk);
    if (responses.size() != 0) begin
      fail("FWD_SHARED formed with every recall entry taken");
    end
    for (int i = 0; i < 16; i++) begin
      next_snoop("full forwards");
      if (snoop[BSNP_OP_LO +: 4] != SNP_FWD_SHARED) begin
        fail("full forwards: snoop opcode");
      end
    end
    hold_acks = 1'b0;
    release_cycle = cycle;
    expect_response("forward after a free entry", RSP_GRANT_SHARED, 7, 1, 1'b0);
    if (response_cycle <= release_cycle) begin
      fail("lookup answered before a recall entry was freed");
    end
    expect_snoop("forward after a free entry", SNP_FWD_SHARED, 32'h0000_0100);
    wait_idle();
    $display("case forward full: 16 entries taken, the 17th FWD_SHARED waited for an ACK");

    // ---------------------------------------------------------- snoop lag bound, snoop with the top
    send(make_request(OP_RD_SHARED, 16, 120, 2, 29'hA00, 8'hA0));
    drain(1);
    hold_snoop_credits = 1'b1;
    send(make_request(OP_RD_UNIQUE, 24, 121, 3, 29'hA00, 8'hA0));
    drain(1);
    lag_stamp = last_sequence[2];
    expect_snoop("lag with the top", SNP_INV, 32'h0001_0000);
    lag_round("lag with the top", 2, 18, 29'hB00, 8'hB0, lag_stamp);
    wait_idle();
    $display("case lag top: %0d link 2 responses past stamp %0d while the top held the snoop", lag_count,
             lag_stamp);

    // ---------------------------------------------------------- snoop lag bound, snoop in the bank
    // Two snoops to link 2 use up the top's credits, so the third, the only
    // one for link 0, stays in the bank.
    send(make_request(OP_RD_SHARED, 17, 122, 2, 29'hA01, 8'hA1));
    send(make_request(OP_RD_SHARED, 19, 123, 2, 29'hA02, 8'hA2));
    send(make_request(OP_RD_SHARED, 1, 124, 0, 29'hA03, 8'hA3));
    drain(3);
    hold_snoop_credits = 1'b1;
    send(make_request(OP_RD_UNIQUE, 25, 125, 3, 29'hA01, 8'hA1));
    send(make_request(OP_RD_UNIQUE, 26, 126, 3, 29'hA02, 8'hA2));
    send(make_request(OP_RD_UNIQUE, 27, 127, 3, 29'hA03, 8'hA3));
    drain(3);
    lag_stamp = last_sequence[0];
    repeat (10) @(posedge clk);
    if (snoops.size() != 2) begin
      fail($sformatf("%0d snoops sent with the top holding its credits", snoops.size()));
    end
    for (int i = 0; i < 20; i++) begin
      send(make_request(OP_RD_SHARED, 9, 130 + i, 1, 29'hC00 + 29'(i), 8'hC8 + 8'(i)));
    end
    drain(20);
    lag_round("lag in the bank", 0, 2, 29'hD00, 8'hE0, lag_stamp);
    next_snoop("lag in the bank");
    if ((snoop[BSNP_OP_LO +: 4] != SNP_INV) || (snoop[BSNP_VEC_LO +: 32] != 32'h0000_0002)
        || (int'(snoop[BSNP_STAMP_LO +: 6]) != lag_stamp)) begin
      fail("lag in the bank: the held INV to core 1");
    end
    if (snoop_cycle >= response_cycle) begin
      fail("lag in the bank: held INV left after the last link 0 response");
    end
    wait_idle();
    $display("case lag bank: %0d link 0 responses past stamp %0d while the bank held the snoop, link 1 free",
             lag_count, lag_stamp);

    // ---------------------------------------------------------- configuration reads
    send(make_config(OP_CFG_READ, 0, BANK_REG_ID, '0));
    next_response("BANK_ID");
    if ((response[3:0] != RSP_CFG_DATA) || (response[63:32] != BANK_ID_VALUE)) begin
      fail($sformatf("BANK_ID %08h", response[63:32]));
    end
    send(make_config(OP_CFG_READ, 0, BANK_REG_LOOKUPS, '0));
    next_response("LOOKUPS");
    if (response[63:32] != 32'(lookups_sent)) begin
      fail($sformatf("LOOKUPS %0d, sent %0d", response[63:32], lookups_sent));
    end
    send(make_config(OP_CFG_READ, 0, BANK_REG_BROADCASTS, '0));
    next_response("BROADCASTS");
    if (response[63:32] != 32'(broadcasts_seen)) begin
      fail($sformatf("BROADCASTS %0d, seen %0d", response[63:32], broadcasts_seen));
    end
    send(make_config(OP_CFG_READ, 0, BANK_REG_RECALLS, '0));
    next_response("RECALLS");
    if (response[63:32] != 32'(recall_entries_seen)) begin
      fail($sformatf("RECALLS %0d, seen %0d", response[63:32], recall_entries_seen));
    end
    send(make_config(OP_CFG_WRITE, 0, BANK_REG_ID, 32'h1));
    expect_response("write to BANK_ID", RSP_ERROR, 0, 0, 1'b0);
    $display("case config: %0d lookups, %0d broadcasts, %0d recall entries", lookups_sent, broadcasts_seen,
             recall_entries_seen);

    // ---------------------------------------------------------- BIST start
    hold_acks = 1'b1;
    send(make_request(OP_RD_UNIQUE, 21, 60, 0, 29'h700, 8'h20));
    expect_response("recall before BIST", RSP_GRANT_UNIQUE, 21, 0, 1'b0);
    send(make_config(OP_CFG_WRITE, 0, BANK_REG_BIST, 32'h1));
    expect_response("BIST while busy", RSP_CFG_BUSY, 0, 0, 1'b0);
    hold_acks = 1'b0;
    wait_idle();
    snoops.delete();
    snoop_cycles.delete();
    send(make_config(OP_CFG_WRITE, 0, BANK_REG_BIST, 32'h1));
    expect_response("BIST start", RSP_CFG_ACK, 0, 0, 1'b0);
    init_cycles = 0;
    while (!bist_busy && (init_cycles < 20)) begin
      init_cycles++;
      @(posedge clk);
    end
    init_cycles = 0;
    while (bist_busy) begin
      init_cycles++;
      @(posedge clk);
    end
    send(make_config(OP_CFG_READ, 0, BANK_REG_STATUS, '0));
    next_response("BIST_STATUS");
    bist_status = response[63:32];
    if (bist_status != 32'h0000_0002) begin
      fail($sformatf("BIST_STATUS %08h", bist_status));
    end
    send(make_request(OP_RD_UNIQUE, 22, 61, 0, 29'h100, 8'h10));
    expect_response("after BIST", RSP_GRANT_UNIQUE, 22, 0, 1'b0);
    expect_quiet("after BIST");
    $display("case bist: %0d cycles busy, BIST_STATUS %08h", init_cycles, bist_status);

    // ---------------------------------------------------------- end
    if (responses.size() != 0) begin
      fail($sformatf("%0d unexpected responses", responses.size()));
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: timeout");
    $finish;
  end

endmodule
