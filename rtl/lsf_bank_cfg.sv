// ============================================================================
// lsf_bank_cfg.sv : bank configuration registers
// ============================================================================

module lsf_bank_cfg
  import lsf_pkg::*;
  import lsf_bank_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             b3_valid,
  input  op_t              b3_op,
  input  logic             bank_empty,

  input  logic             lookup_done,
  input  logic             broadcast_opened,
  input  logic             recall_opened,

  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_failed,
  input  logic [WAYS:0]    bist_fail_mask,
  output logic             bist_start,

  output logic [3:0]       config_opcode,
  output logic [31:0]      config_data
);

  // ---------------------------------------------------------------- event counters
  // Each byte carries into the next one a cycle later, to keep 32-bit
  // increments off the critical paths. A configuration read waits for an
  // empty pipeline, so the carries have settled by then.
  logic [2:0]       events;
  logic [2:0][31:0] counts;
  logic [2:0][3:1]  carries;

  assign events = {recall_opened, broadcast_opened, lookup_done};

  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[i] <= '0;
        carries[i] <= '0;
      end else begin
        if (events[i]) begin
          counts[i][7:0] <= counts[i][7:0] + 1'b1;
        end
        if (carries[i][1]) begin
          counts[i][15:8] <= counts[i][15:8] + 1'b1;
        end
        if (carries[i][2]) begin
          counts[i][23:16] <= counts[i][23:16] + 1'b1;
        end
        if (carries[i][3]) begin
          counts[i][31:24] <= counts[i][31:24] + 1'b1;
        end
        carries[i][1] <= events[i] && (&counts[i][7:0]);
        carries[i][2] <= carries[i][1] && (&counts[i][15:8]);
        carries[i][3] <= carries[i][2] && (&counts[i][23:16]);
      end
    end
  end

  // ---------------------------------------------------------------- register access
  logic [7:0]  index;
  logic        read;
  logic        write;
  logic [31:0] status;
  logic [3:0]  opcode;
  logic [31:0] data;
  logic        start;

  assign index = {b3_op.request.tag[0], b3_op.request.set[7:1]};
  assign read = (b3_op.request.opcode == OP_CFG_READ);
  assign write = (b3_op.request.opcode == OP_CFG_WRITE);
  assign status = {19'b0, bist_fail_mask, 1'b0, bist_failed, bist_done, bist_busy};

  always_comb begin
    opcode = RSP_ERROR;
    data = '0;
    start = 1'b0;
    if (read) begin
      opcode = RSP_CFG_DATA;
      case (index)
        BANK_REG_ID:         data = BANK_ID_VALUE;
        BANK_REG_STATUS:     data = status;
        BANK_REG_LOOKUPS:    data = counts[0];
        BANK_REG_BROADCASTS: data = counts[1];
        BANK_REG_RECALLS:    data = counts[2];
        default:             opcode = RSP_ERROR;
      endcase
    end else if (write && (index == BANK_REG_BIST)) begin
      opcode = RSP_CFG_ACK;
      if (b3_op.data[0]) begin
        opcode = bank_empty ? RSP_CFG_ACK : RSP_CFG_BUSY;
        start = bank_empty;
      end
    end
  end

  // ---------------------------------------------------------------- B4 register
  logic config_op;

  assign config_op = b3_valid && (b3_op.kind == KIND_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= config_op && start;
    end
  end

  always_ff @(posedge clk) begin
    if (config_op) begin
      config_opcode <= opcode;
      config_data <= data;
    end
  end

endmodule
