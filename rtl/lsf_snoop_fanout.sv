// ============================================================================
// lsf_snoop_fanout.sv : bank snoops split and broadcast onto the links
// ============================================================================

module lsf_snoop_fanout
  import lsf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ready,

  input  logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0][BANK_SNP_W-1:0] bank_data,
  output logic [BANKS-1:0]                 bank_credit,

  output logic [LINKS-1:0]                 snp_valid,
  output logic [LINKS-1:0][SNP_W-1:0]      snp_data,
  input  logic [LINKS-1:0]                 snp_credit,

  output logic [LINKS-1:0]                 link_credit,
  input  logic [LINKS-1:0]                 rsp_valid,
  input  logic [LINKS-1:0][RSP_W-1:0]      rsp_data,
  input  logic [BANKS-1:0]                 window_clear,
  input  logic [LINKS-1:0]                 link_drain
);

  // A queue entry holds the fields common to every link, with the address
  // completed, and then each link's mask and stamp.
  localparam int COMMON_W = 4 + 5 + ADDR_W + 5 + TXN_W;
  localparam int LINK_W   = 8 + SEQ_W;
  localparam int ENTRY_W  = COMMON_W + LINKS * LINK_W;

  logic [BANKS-1:0][LINKS-1:0]   head_target;
  logic [BANKS-1:0][ENTRY_W-1:0] head;
  logic [BANKS-1:0][ENTRY_W-1:0] head_next;
  logic [BANKS-1:0][LINKS-1:0]   pending;
  logic [LINKS-1:0][BANKS-1:0]   grant;

  // ---------------------------------------------------------------- bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0]             opcode;
    logic                   broadcast;
    logic [TAG_W-1:0]       tag;
    logic [LINKS-1:0]       target;
    logic [ENTRY_W-1:0]     entry;
    logic                   queue_valid;
    logic [LINKS-1:0]       queue_target;
    logic [ENTRY_W-1:0]     queue_entry;
    logic                   head_valid;
    logic                   refill;
    logic [LINKS-1:0]       served;
    logic [LINKS-1:0]       done;
    logic                   pop;

    // ---------------------------------------------------------------- entry
    assign opcode    = bank_data[b][BSNP_OP_LO +: 4];
    assign broadcast = (opcode == SNP_BCAST_READ) || (opcode == SNP_BCAST_INV);
    assign tag       = bank_data[b][BSNP_TAG_LO +: TAG_W];

    always_comb begin
      entry = '0;
      entry[COMMON_W-1:0] = {bank_data[b][BSNP_TXN_LO +: TXN_W],
                             bank_data[b][BSNP_CORE_LO +: 5],
                             tag, bank_data[b][BSNP_SET_LO +: SET_W], 3'(b) ^ tag[2:0] ^ tag[5:3],
                             bank_data[b][BSNP_ENTRY_LO +: 5],
                             opcode};
      for (int l = 0; l < LINKS; l++) begin
        target[l] = broadcast || (|bank_data[b][BSNP_VEC_LO + 8*l +: 8]);
        entry[COMMON_W + LINK_W*l +: LINK_W] = {bank_data[b][BSNP_STAMP_LO + SEQ_W*l +: SEQ_W],
                                                broadcast ? 8'hFF : bank_data[b][BSNP_VEC_LO + 8*l +: 8]};
      end
    end

    // ---------------------------------------------------------------- queue
    // Only the oldest snoop is registered beside the link arbiters, so the
    // loop from head to grant and back stays at the east edge, and a grant
    // crosses the die only once, to the queue pointers.
    lsf_fifo #(
      .WIDTH  (ENTRY_W + LINKS),
      .DEPTH  (TOP_SNP_CREDITS - 1),
      .BYPASS (1'b1),
      .TAG_W  (0)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bank_valid[b]),
      .in_data   ({entry, target}),
      .out_valid (queue_valid),
      .out_data  ({queue_entry, queue_target}),
      .pop       (refill),
      .full      (),
      .out_tag   ()
    );

    // ---------------------------------------------------------------- head register
    assign refill = !head_valid || pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid     <= 1'b0;
        head_target[b] <= '0;
      end else if (refill) begin
        head_valid     <= queue_valid;
        head_target[b] <= queue_valid ? queue_target : '0;
      end
    end

    assign head_next[b] = (refill && queue_valid) ? queue_entry : head[b];

    always_ff @(posedge clk) begin
      head[b] <= head_next[b];
    end

    // ---------------------------------------------------------------- link copies
    for (genvar l = 0; l < LINKS; l++) begin : g_link
      assign served[l] = grant[l][b];
    end

    assign pending[b] = head_target[b] & ~done;

    // The head leaves in the cycle its last target link takes a copy.
    assign pop = head_valid && ((pending[b] & ~served) == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= '0;
      end else if (refill) begin
        done <= '0;
      end else begin
        done <= done | served;
      end
    end

    lsf_credit_return #(
      .INITIAL (TOP_SNP_CREDITS)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .ready  (ready),
      .free   (pop),
      .credit (bank_credit[b])
    );
  end

  // ---------------------------------------------------------------- link output
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [BANKS-1:0]      request;
    logic                  available;
    logic                  send;
    logic [2:0]            bank;
    logic [ENTRY_W-1:0]    chosen;
    logic [SNP_W-1:0]      message;

    logic [BANKS-1:0] may_send;

    for (genvar b = 0; b < BANKS; b++) begin : g_source
      assign request[b] = pending[b][l] && may_send[b];
    end

    logic                  credit_in;

    // The snoop credits enter at the east edge, far from the arbiters that
    // count them, so each is registered at its port first. The count then
    // lags one cycle, which only delays a send.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in <= 1'b0;
      end else begin
        credit_in <= snp_credit[l];
      end
    end

    lsf_credit_count #(
      .WIDTH (4)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (credit_in),
      .take      (send),
      .available (available)
    );

    lsf_arbiter #(
      .N (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (available),
      .grant   (grant[l]),
      .state   ()
    );

    assign send = |grant[l];

    always_comb begin
      chosen = '0;
      bank   = '0;
      for (int b = 0; b < BANKS; b++) begin
        chosen |= grant[l][b] ? head[b] : '0;
        bank   |= grant[l][b] ? 3'(b) : 3'd0;
      end
    end

    // ---------------------------------------------------------------- message
    always_comb begin
      message                        = '0;
      message[SNP_OP_LO +: 4]        = chosen[0 +: 4];
      message[SNP_ENTRY_LO +: 5]     = chosen[4 +: 5];
      message[SNP_ADDR_LO +: ADDR_W] = chosen[9 +: ADDR_W];
      message[SNP_CORE_LO +: 5]      = chosen[9 + ADDR_W +: 5];
      message[SNP_TXN_LO +: TXN_W]   = chosen[14 + ADDR_W +: TXN_W];
      message[SNP_BANK_LO +: 3]      = bank;
      message[SNP_MASK_LO +: 8]      = chosen[COMMON_W + LINK_W*l +: 8];
      message[SNP_STAMP_LO +: SEQ_W] = chosen[COMMON_W + LINK_W*l + 8 +: SEQ_W];
    end

    assign link_credit[l] = credit_in;

    // ---------------------------------------------------------------- snoop window
    for (genvar b = 0; b < BANKS; b++) begin : g_window
      logic [SEQ_W-1:0]   sent_seq;
      logic [SEQ_W-1:0]   passed;
      logic               allowed;

      // Last sequence number of the bank's responses on the link, read from
      // the response output register at the north edge
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sent_seq <= '0;
        end else if (rsp_valid[l] && !rsp_data[l][RSP_TOP_BIT] && (rsp_data[l][RSP_BANK_LO +: 3] == 3'(b))) begin
          sent_seq <= rsp_data[l][RSP_SEQ_LO +: SEQ_W];
        end
      end

      // While a bank's responses may be held for a snoop in doubt, its
      // next snoop waits for the response that its stamp names. The mesh
      // end can then deliver every snoop on the link with the responses that
      // it already holds, even where it delivers in arrival order, and no
      // held response waits on a snoop behind it. While a response of the
      // link is held, no snoop leaves on it. Both flags come from the north
      // edge and the last response is seen a cycle after it leaves, which
      // only delays a snoop.
      assign passed = sent_seq - head_next[b][COMMON_W + LINK_W*l + 8 +: SEQ_W];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          allowed <= 1'b1;
        end else begin
          allowed <= !link_drain[l] && (window_clear[b] || !passed[SEQ_W-1]);
        end
      end

      assign may_send[b] = allowed;
    end

    // ---------------------------------------------------------------- output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snp_valid[l] <= 1'b0;
      end else begin
        snp_valid[l] <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        snp_data[l] <= message;
      end
    end
  end

endmodule
