// ============================================================================
// lsf_spine.sv : spine registers at one bank's row
// ============================================================================

module lsf_spine
  import lsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid_in,
  input  logic [SLIM_REQ_W-1:0] req_data_in,
  output logic                  req_credit_out,
  output logic                  rsp_valid_out,
  output logic [BANK_RSP_W-1:0] rsp_data_out,
  input  logic                  rsp_credit_in,
  output logic                  snp_valid_out,
  output logic [BANK_SNP_W-1:0] snp_data_out,
  input  logic                  snp_credit_in,
  input  logic                  srp_valid_in,
  input  logic [BANK_SRP_W-1:0] srp_data_in,
  output logic                  srp_credit_out,
  output logic                  bist_busy_out,
  output logic                  bist_fail_out,

  output logic                  bank_req_valid,
  output logic [REQ_W-1:0]      bank_req_data,
  input  logic                  bank_req_credit,
  input  logic                  bank_rsp_valid,
  input  logic [BANK_RSP_W-1:0] bank_rsp_data,
  output logic                  bank_rsp_credit,
  input  logic                  bank_snp_valid,
  input  logic [BANK_SNP_W-1:0] bank_snp_data,
  output logic                  bank_snp_credit,
  output logic                  bank_srp_valid,
  output logic [BANK_SRP_W-1:0] bank_srp_data,
  input  logic                  bank_srp_credit,
  input  logic                  bank_bist_busy,
  input  logic                  bank_bist_fail
);

  // ---------------------------------------------------------------- request unfold
  // The request is registered slim and unfolded after the register, so that
  // the long wire from the router ends at a flop.
  logic [SLIM_REQ_W-1:0]     slim;
  logic [3:0]                opcode;
  logic                      is_config;
  logic [SLIM_PAYLOAD_W-1:0] payload;

  assign opcode    = slim[REQ_OP_LO +: 4];
  assign is_config = (opcode == OP_CFG_READ) || (opcode == OP_CFG_WRITE);
  assign payload   = slim[SLIM_PAYLOAD_LO +: SLIM_PAYLOAD_W];

  always_comb begin
    bank_req_data                      = '0;
    bank_req_data[SLIM_PAYLOAD_LO-1:0] = slim[SLIM_PAYLOAD_LO-1:0];
    bank_req_data[REQ_LINK_LO +: 2]    = slim[REQ_LINK_LO +: 2];
    if (is_config) begin
      bank_req_data[REQ_TARGET_LO +: 12] = payload[11:0];
      bank_req_data[REQ_WDATA_LO +: 32]  = payload[12 +: 32];
    end else begin
      bank_req_data[REQ_ADDR_LO +: ADDR_W] = payload[ADDR_W-1:0];
    end
  end

  // ---------------------------------------------------------------- valid and credit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid  <= 1'b0;
      req_credit_out  <= 1'b0;
      rsp_valid_out   <= 1'b0;
      bank_rsp_credit <= 1'b0;
      snp_valid_out   <= 1'b0;
      bank_snp_credit <= 1'b0;
      bank_srp_valid  <= 1'b0;
      srp_credit_out  <= 1'b0;
      bist_busy_out   <= 1'b1;
      bist_fail_out   <= 1'b0;
    end else begin
      bank_req_valid  <= req_valid_in;
      req_credit_out  <= bank_req_credit;
      rsp_valid_out   <= bank_rsp_valid;
      bank_rsp_credit <= rsp_credit_in;
      snp_valid_out   <= bank_snp_valid;
      bank_snp_credit <= snp_credit_in;
      bank_srp_valid  <= srp_valid_in;
      srp_credit_out  <= bank_srp_credit;
      bist_busy_out   <= bank_bist_busy;
      bist_fail_out   <= bank_bist_fail;
    end
  end

  // ---------------------------------------------------------------- data registers
  always_ff @(posedge clk) begin
    if (req_valid_in) begin
      slim <= req_data_in;
    end
    // Opcode bit 3 is 0 in every response and snoop code, and the bank drives
    // it constant, so it is not registered and has no timing arc to meet.
    if (bank_rsp_valid) begin
      rsp_data_out <= {bank_rsp_data[BANK_RSP_W-1:4], 1'b0, bank_rsp_data[2:0]};
    end
    if (bank_snp_valid) begin
      snp_data_out <= {bank_snp_data[BANK_SNP_W-1:4], 1'b0, bank_snp_data[2:0]};
    end
    if (srp_valid_in) begin
      bank_srp_data <= srp_data_in;
    end
  end

endmodule
