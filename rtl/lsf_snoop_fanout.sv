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

  logic [BANKS-1:0]                 head_valid;
  logic [BANKS-1:0][BANK_SNP_W-1:0] head;
  logic [BANKS-1:0][LINKS-1:0]      pending;
  logic [LINKS-1:0][BANKS-1:0]      grant;

  // ---------------------------------------------------------------- bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0]       opcode;
    logic             broadcast;
    logic [LINKS-1:0] target;
    logic [LINKS-1:0] served;
    logic [LINKS-1:0] done;
    logic             pop;

    lsf_fifo #(
      .WIDTH  (BANK_SNP_W),
      .DEPTH  (TOP_SNP_CREDITS),
      .BYPASS (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bank_valid[b]),
      .in_data   (bank_data[b]),
      .out_valid (head_valid[b]),
      .out_data  (head[b]),
      .pop       (pop),
      .full      ()
    );

    // ---------------------------------------------------------------- target links
    assign opcode    = head[b][BSNP_OP_LO +: 4];
    assign broadcast = (opcode == SNP_BCAST_READ) || (opcode == SNP_BCAST_INV);

    for (genvar l = 0; l < LINKS; l++) begin : g_link
      assign target[l] = broadcast || (|head[b][BSNP_VEC_LO + 8*l +: 8]);
      assign served[l] = grant[l][b];
    end

    assign pending[b] = head_valid[b] ? (target & ~done) : '0;

    // The head leaves in the cycle its last target link takes a copy.
    assign pop = head_valid[b] && ((pending[b] & ~served) == '0);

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
    logic [BANK_SNP_W-1:0] chosen;
    logic [3:0]            opcode;
    logic [TAG_W-1:0]      tag;
    logic [ADDR_W-1:0]     addr;
    logic [7:0]            mask;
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
    assign opcode = chosen[BSNP_OP_LO +: 4];
    assign tag    = chosen[BSNP_TAG_LO +: TAG_W];
    assign addr   = {tag, chosen[BSNP_SET_LO +: SET_W], bank ^ tag[2:0] ^ tag[5:3]};
    assign mask   = ((opcode == SNP_BCAST_READ) || (opcode == SNP_BCAST_INV))
                  ? 8'hFF : chosen[BSNP_VEC_LO + 8*l +: 8];

    always_comb begin
      message                        = '0;
      message[SNP_OP_LO +: 4]        = opcode;
      message[SNP_MASK_LO +: 8]      = mask;
      message[SNP_ENTRY_LO +: 5]     = chosen[BSNP_ENTRY_LO +: 5];
      message[SNP_BANK_LO +: 3]      = bank;
      message[SNP_ADDR_LO +: ADDR_W] = addr;
      message[SNP_CORE_LO +: 5]      = chosen[BSNP_CORE_LO +: 5];
      message[SNP_TXN_LO +: TXN_W]   = chosen[BSNP_TXN_LO +: TXN_W];
      message[SNP_STAMP_LO +: SEQ_W] = chosen[BSNP_STAMP_LO + SEQ_W*l +: SEQ_W];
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
