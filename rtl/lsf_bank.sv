// ============================================================================
// lsf_bank.sv : one snoop-filter bank partition
// ============================================================================

module lsf_bank
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
#(
  parameter int RECALL_ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  req_valid,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  req_credit,
  output logic                  rsp_valid,
  output logic [BANK_RSP_W-1:0] rsp_data,
  input  logic                  rsp_credit,
  output logic                  snp_valid,
  output logic [BANK_SNP_W-1:0] snp_data,
  input  logic                  snp_credit,
  input  logic                  srp_valid,
  input  logic [BANK_SRP_W-1:0] srp_data,
  output logic                  srp_credit,

  output logic                  bist_busy,
  output logic                  bist_fail
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0;

  // ---------------------------------------------------------------- nets
  logic                                   memory_busy;

  logic                                   b2_valid;
  op_t                                    b2_op;
  logic                                   b3_valid;
  op_t                                    b3_op;
  logic                                   b3_hit;
  logic [2:0]                             b3_way;
  logic [WAY_WORD_W-1:0]                  b3_word;
  logic                                   b4_valid;
  logic [1:0]                             b4_kind;
  logic [SET_W-1:0]                       b4_set;
  logic [1:0]                             b4_snoops;
  logic                                   b4_writes;

  logic                                   park;
  logic                                   need_recall;
  logic                                   need_broadcast;

  logic                                   replay_valid;
  logic [2:0]                             replay_slot;
  lookup_t                                replay_request;
  logic                                   replay_issue;
  logic [3:0]                             held_free;
  logic                                   held_empty;
  logic                                   recall_empty;

  logic                                   find_valid;
  logic [1:0]                             find_entry;
  logic [TAG_W-1:0]                       find_tag;
  logic [SET_W-1:0]                       find_set;
  logic [2:0]                             find_way;
  logic [CORES-1:0]                       find_cores;
  logic                                   find_first;
  logic                                   find_issue;
  logic [BCAST_ENTRIES-1:0]               find_done;

  logic                                   update_valid;
  update_t                                update_head;
  logic [UPDATE_ENTRIES-1:0]              update_pending;
  logic [UPDATE_ENTRIES-1:0][SET_W-1:0]   update_sets;
  logic [2:0]                             update_count;
  logic                                   update_issue;

  logic                                   allocate_recall;
  logic                                   allocate_forward;
  logic [LINE_W-1:0]                      allocate_line;
  logic [5:0]                             allocate_count;
  logic [ENTRY_W-1:0]                     recall_entry;
  logic                                   allocate_broadcast;
  logic [LINE_W-1:0]                      allocate_broadcast_line;
  logic [2:0]                             allocate_broadcast_way;
  logic [4:0]                             allocate_broadcast_core;
  logic                                   allocate_broadcast_invalidate;
  logic [1:0]                             broadcast_entry;
  logic [BCAST_ENTRIES-1:0]               broadcast_valid;
  logic [BCAST_ENTRIES-1:0][LINE_W-1:0]   broadcast_line;
  logic [BCAST_ENTRIES-1:0][2:0]          broadcast_way;

  logic                                   ack_valid;
  logic [ENTRY_W-1:0]                     ack_entry;

  logic                                   rsp_push;
  logic [BANK_RSP_W-1:0]                  rsp_message;
  logic [1:0]                             snp_push;
  logic [1:0][BANK_SNP_W-1:0]             snp_message;
  logic [3:0]                             rsp_queue_count;
  logic [3:0]                             snp_queue_count;
  logic [1:0]                             b4_link;
  logic [LINKS-1:0][SEQ_W-1:0]            link_sequence;
  logic [LINKS-1:0][SEQ_W-1:0]            response_bound;
  logic [LINKS-1:0]                       snoop_lag;

  logic [3:0]                             config_opcode;
  logic [31:0]                            config_data;
  logic                                   lookup_done;
  logic                                   broadcast_opened;
  logic                                   recall_opened;
  logic                                   bank_empty;

  logic                                   bist_start;
  logic                                   bist_done;
  logic                                   bist_failed;
  logic [WAYS:0]                          bist_fail_mask;
  logic                                   bist_enable;
  logic                                   bist_write;
  logic [SET_W-1:0]                       bist_address;
  logic                                   bist_data;

  logic [SET_W-1:0]                       lookup_address;
  logic [WAYS-1:0]                        lookup_way_enable;
  logic [WAYS-1:0]                        lookup_way_write;
  logic [WAY_WORD_W-1:0]                  lookup_way_data;
  logic                                   lookup_repl_enable;
  logic                                   lookup_repl_write;
  logic [REPL_WORD_W-1:0]                 lookup_repl_data;

  logic [WAYS-1:0][WAY_WORD_W-1:0]        way_read_data;
  logic [REPL_WORD_W-1:0]                 repl_read_data;

  // ---------------------------------------------------------------- lookup pipeline
  lsf_lookup lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .memory_busy     (memory_busy),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_request  (replay_request),
    .replay_issue    (replay_issue),
    .find_valid      (find_valid),
    .find_entry      (find_entry),
    .find_tag        (find_tag),
    .find_set        (find_set),
    .find_way        (find_way),
    .find_cores      (find_cores),
    .find_first      (find_first),
    .find_issue      (find_issue),
    .update_valid    (update_valid),
    .update_head     (update_head),
    .update_pending  (update_pending),
    .update_sets     (update_sets),
    .update_count    (update_count),
    .update_issue    (update_issue),
    .b4_valid        (b4_valid),
    .b4_kind         (b4_kind),
    .b4_set          (b4_set),
    .b4_link         (b4_link),
    .b4_snoops       (b4_snoops),
    .b4_writes       (b4_writes),
    .held_free       (held_free),
    .rsp_queue_count (rsp_queue_count),
    .snp_queue_count (snp_queue_count),
    .link_sequence   (link_sequence),
    .response_bound  (response_bound),
    .snoop_lag       (snoop_lag),
    .memory_address  (lookup_address),
    .way_enable      (lookup_way_enable),
    .way_write       (lookup_way_write),
    .way_write_data  (lookup_way_data),
    .repl_enable     (lookup_repl_enable),
    .repl_write      (lookup_repl_write),
    .repl_write_data (lookup_repl_data),
    .way_read_data   (way_read_data),
    .b2_valid        (b2_valid),
    .b2_op           (b2_op),
    .b3_valid        (b3_valid),
    .b3_op           (b3_op),
    .b3_hit          (b3_hit),
    .b3_way          (b3_way),
    .b3_word         (b3_word)
  );

  // ---------------------------------------------------------------- victim and update path
  lsf_update update (
    .clk                           (clk),
    .rst_n                         (rst_n),
    .b2_valid                      (b2_valid),
    .b2_op                         (b2_op),
    .way_read_data                 (way_read_data),
    .repl_read_data                (repl_read_data),
    .broadcast_valid               (broadcast_valid),
    .broadcast_line                (broadcast_line),
    .broadcast_way                 (broadcast_way),
    .b3_valid                      (b3_valid),
    .b3_op                         (b3_op),
    .b3_hit                        (b3_hit),
    .b3_way                        (b3_way),
    .b3_word                       (b3_word),
    .park                          (park),
    .need_recall                   (need_recall),
    .need_broadcast                (need_broadcast),
    .config_opcode                 (config_opcode),
    .config_data                   (config_data),
    .b4_valid                      (b4_valid),
    .b4_kind                       (b4_kind),
    .b4_set                        (b4_set),
    .b4_link                       (b4_link),
    .b4_snoops                     (b4_snoops),
    .b4_writes                     (b4_writes),
    .allocate_recall               (allocate_recall),
    .allocate_forward              (allocate_forward),
    .allocate_line                 (allocate_line),
    .allocate_count                (allocate_count),
    .recall_entry                  (recall_entry),
    .allocate_broadcast            (allocate_broadcast),
    .allocate_broadcast_line       (allocate_broadcast_line),
    .allocate_broadcast_way        (allocate_broadcast_way),
    .allocate_broadcast_core       (allocate_broadcast_core),
    .allocate_broadcast_invalidate (allocate_broadcast_invalidate),
    .broadcast_entry               (broadcast_entry),
    .rsp_push                      (rsp_push),
    .rsp_message                   (rsp_message),
    .link_sequence                 (link_sequence),
    .snp_push                      (snp_push),
    .snp_message                   (snp_message),
    .update_valid                  (update_valid),
    .update_head                   (update_head),
    .update_pending                (update_pending),
    .update_sets                   (update_sets),
    .update_count                  (update_count),
    .update_issue                  (update_issue),
    .find_done                     (find_done),
    .lookup_done                   (lookup_done),
    .broadcast_opened              (broadcast_opened),
    .recall_opened                 (recall_opened)
  );

  // ---------------------------------------------------------------- recall buffer
  lsf_recall #(
    .RECALL_ENTRIES (RECALL_ENTRIES)
  ) recall (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .b3_valid                 (b3_valid),
    .b3_op                    (b3_op),
    .need_recall              (need_recall),
    .need_broadcast           (need_broadcast),
    .park                     (park),
    .allocate_recall          (allocate_recall),
    .allocate_forward         (allocate_forward),
    .allocate_line            (allocate_line),
    .allocate_count           (allocate_count),
    .allocate_entry           (recall_entry),
    .allocate_broadcast       (allocate_broadcast),
    .allocate_broadcast_line  (allocate_broadcast_line),
    .allocate_broadcast_entry (broadcast_entry),
    .broadcast_valid          (broadcast_valid),
    .broadcast_line           (broadcast_line),
    .ack_valid                (ack_valid),
    .ack_entry                (ack_entry),
    .replay_valid             (replay_valid),
    .replay_slot              (replay_slot),
    .replay_request           (replay_request),
    .replay_issue             (replay_issue),
    .held_free                (held_free),
    .held_empty               (held_empty),
    .recall_empty             (recall_empty)
  );

  // ---------------------------------------------------------------- queues and broadcast table
  lsf_queues queues (
    .clk                 (clk),
    .rst_n               (rst_n),
    .memory_busy         (memory_busy),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit),
    .snp_valid           (snp_valid),
    .snp_data            (snp_data),
    .snp_credit          (snp_credit),
    .srp_valid           (srp_valid),
    .srp_data            (srp_data),
    .srp_credit          (srp_credit),
    .rsp_push            (rsp_push),
    .rsp_message         (rsp_message),
    .snp_push            (snp_push),
    .snp_message         (snp_message),
    .rsp_queue_count     (rsp_queue_count),
    .snp_queue_count     (snp_queue_count),
    .response_bound      (response_bound),
    .snoop_lag           (snoop_lag),
    .ack_valid           (ack_valid),
    .ack_entry           (ack_entry),
    .allocate_broadcast  (allocate_broadcast),
    .allocate_line       (allocate_broadcast_line),
    .allocate_way        (allocate_broadcast_way),
    .allocate_core       (allocate_broadcast_core),
    .allocate_invalidate (allocate_broadcast_invalidate),
    .allocate_entry      (broadcast_entry),
    .broadcast_valid     (broadcast_valid),
    .broadcast_line      (broadcast_line),
    .broadcast_way       (broadcast_way),
    .find_valid          (find_valid),
    .find_entry          (find_entry),
    .find_tag            (find_tag),
    .find_set            (find_set),
    .find_way            (find_way),
    .find_cores          (find_cores),
    .find_first          (find_first),
    .find_issue          (find_issue),
    .find_done           (find_done)
  );

  // ---------------------------------------------------------------- configuration
  assign bank_empty = held_empty && recall_empty && !(|broadcast_valid) && (update_count == 3'd0)
                   && (rsp_queue_count == 4'd0) && (snp_queue_count == 4'd0);

  lsf_bank_cfg config_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .b3_valid         (b3_valid),
    .b3_op            (b3_op),
    .bank_empty       (bank_empty),
    .lookup_done      (lookup_done),
    .broadcast_opened (broadcast_opened),
    .recall_opened    (recall_opened),
    .bist_busy        (memory_busy),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .bist_fail_mask   (bist_fail_mask),
    .bist_start       (bist_start),
    .config_opcode    (config_opcode),
    .config_data      (config_data)
  );

  // ---------------------------------------------------------------- memory BIST
  lsf_mbist mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_start),
    .busy           (memory_busy),
    .done           (bist_done),
    .failed         (bist_failed),
    .fail_mask      (bist_fail_mask),
    .memory_enable  (bist_enable),
    .memory_write   (bist_write),
    .memory_address (bist_address),
    .memory_data    (bist_data),
    .way_read_data  (way_read_data),
    .repl_read_data (repl_read_data)
  );

  assign bist_busy = memory_busy;
  assign bist_fail = bist_failed;

  // ---------------------------------------------------------------- macros
  logic [SET_W-1:0]       memory_address;
  logic [WAYS-1:0]        way_enable;
  logic [WAYS-1:0]        way_write;
  logic [WAY_WORD_W-1:0]  way_write_data;
  logic                   repl_enable;
  logic                   repl_write;
  logic [REPL_WORD_W-1:0] repl_write_data;

  always_comb begin
    if (memory_busy) begin
      memory_address = bist_address;
      way_enable = {WAYS{bist_enable}};
      way_write = {WAYS{bist_write}};
      way_write_data = {WAY_WORD_W{bist_data}};
      repl_enable = bist_enable;
      repl_write = bist_write;
      repl_write_data = {REPL_WORD_W{bist_data}};
    end else begin
      memory_address = lookup_address;
      way_enable = lookup_way_enable;
      way_write = lookup_way_write;
      way_write_data = lookup_way_data;
      repl_enable = lookup_repl_enable;
      repl_write = lookup_repl_write;
      repl_write_data = lookup_repl_data;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    lsf_way_ram way_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (way_enable[w]),
      .write      (way_write[w]),
      .address    (memory_address),
      .write_data (way_write_data),
      .read_data  (way_read_data[w])
    );
  end

  lsf_repl_ram repl_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (repl_enable),
    .write      (repl_write),
    .address    (memory_address),
    .write_data (repl_write_data),
    .read_data  (repl_read_data)
  );

endmodule
