// ============================================================================
// lsf_cfg_decoder.sv : top registers and block ready flag
// ============================================================================

module lsf_cfg_decoder
  import lsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  input  logic [SLIM_REQ_W-1:0] req_data,
  output logic                  req_accept,

  output logic                  rsp_valid,
  output logic [1:0]            rsp_link,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_taken,

  input  logic [BANKS-1:0]      bist_busy,
  input  logic [BANKS-1:0]      bist_fail,
  output logic                  ready
);

  // ---------------------------------------------------------------- block ready
  // Set once every bank has ended its first initialization. A later BIST of
  // one bank leaves it set, so link credits are never withdrawn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (bist_busy == '0) begin
      ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- request fields
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  index;
  logic [31:0] wdata;
  logic        to_top;
  logic        read;
  logic        write;

  assign opcode = req_data[REQ_OP_LO +: 4];
  assign target = req_data[SLIM_PAYLOAD_LO +: 4];
  assign index  = req_data[SLIM_PAYLOAD_LO + 4 +: 8];
  assign wdata  = req_data[SLIM_PAYLOAD_LO + 12 +: 32];
  assign to_top = (target == CFG_TARGET_TOP);
  assign read   = to_top && (opcode == OP_CFG_READ);
  assign write  = to_top && (opcode == OP_CFG_WRITE);

  // ---------------------------------------------------------------- registers
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        read_hit;
  logic        write_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (index)
      TOP_REG_ID:      read_value = TOP_ID_VALUE;
      TOP_REG_SCRATCH: read_value = scratch;
      TOP_REG_BIST:    read_value = {16'd0, bist_fail, bist_busy};
      default:         read_hit   = 1'b0;
    endcase
  end

  assign write_hit = (index == TOP_REG_SCRATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (req_valid && write && write_hit) begin
      scratch <= wdata;
    end
  end

  // ---------------------------------------------------------------- response
  logic [RSP_W-1:0] response;

  always_comb begin
    response                      = '0;
    response[RSP_CORE_LO +: 5]    = req_data[REQ_CORE_LO +: 5];
    response[RSP_TXN_LO +: TXN_W] = req_data[REQ_TXN_LO +: TXN_W];
    response[RSP_TOP_BIT]         = 1'b1;
    if (read && read_hit) begin
      response[RSP_OP_LO +: 4]     = RSP_CFG_DATA;
      response[RSP_RDATA_LO +: 32] = read_value;
    end else if (write && write_hit) begin
      response[RSP_OP_LO +: 4] = RSP_CFG_ACK;
    end else begin
      response[RSP_OP_LO +: 4] = RSP_ERROR;
    end
  end

  // One packet at a time, because configuration traffic is rare.
  assign req_accept = !req_valid && !rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (req_valid) begin
      rsp_valid <= 1'b1;
    end else if (rsp_taken) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_link <= req_data[REQ_LINK_LO +: 2];
      rsp_data <= response;
    end
  end

endmodule
