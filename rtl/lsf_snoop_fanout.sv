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
  input  logic [LINKS-1:0]                 snp_credit
);

  // A queue entry holds the fields common to every link, with the address
  // completed, and then each link's mask and stamp.
  localparam int COMMON_W = 4 + 5 + ADDR_W + 5 + TXN_W;
  localparam int LINK_W   = 8 + SEQ_W;
  localparam int ENTRY_W  = COMMON_W + LINKS * LINK_W;

  logic [BANKS-1:0][LINKS-1:0]   head_target;
  logic [BANKS-1:0][ENTRY_W-1:0] head;
  logic [BANKS-1:0][LINKS-1:0]   pending;
  logic [LINKS-1:0][BANKS-1:0]   grant;

  // ---------------------------------------------------------------- bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0]             opcode;
    logic                   broadcast;
    logic [TAG_W-1:0]       tag;
    logic [LINKS-1:0]       target;
    logic [ENTRY_W-1:0]     entry;
    logic                   arrive_valid;
    logic [LINKS-1:0]       arrive_target;
    logic [ENTRY_W-1:0]     arrive_entry;
    logic                   head_valid;
    logic [LINKS-1:0]       head_unused;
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

    // ---------------------------------------------------------------- arrival register
    // The spine register at the bank's row is too far from the link arbiters
    // for both the wire and the queue logic in one cycle, so every snoop is
    // registered again here before it is queued.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid  <= 1'b0;
        arrive_target <= '0;
      end else begin
        arrive_valid  <= bank_valid[b];
        arrive_target <= bank_valid[b] ? target : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_valid[b]) begin
        arrive_entry <= entry;
      end
    end

    lsf_fifo #(
      .WIDTH  (ENTRY_W + LINKS),
      .DEPTH  (TOP_SNP_CREDITS),
      .BYPASS (1'b1),
      .TAG_W  (LINKS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (arrive_valid),
      .in_data   ({arrive_entry, arrive_target}),
      .out_valid (head_valid),
      .out_data  ({head[b], head_unused}),
      .pop       (pop),
      .full      (),
      .out_tag   (head_target[b])
    );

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
      end else if (pop) begin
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

    for (genvar b = 0; b < BANKS; b++) begin : g_source
      assign request[b] = pending[b][l];
    end

    lsf_credit_count #(
      .WIDTH (4)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (snp_credit[l]),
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
      .grant   (grant[l])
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
