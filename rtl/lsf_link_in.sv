// ============================================================================
// lsf_link_in.sv : request link input register, buffer and credits
// ============================================================================

module lsf_link_in
  import lsf_pkg::*;
#(
  parameter logic [1:0] LINK = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,

  input  logic                  req_valid,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  req_credit,

  output logic [BANKS:0]        head_request,
  output logic [SLIM_REQ_W-1:0] head_data,
  input  logic                  head_pop
);

  localparam int BODY_W = REQ_LINK_LO;

  // ---------------------------------------------------------------- decode at the pins
  logic [3:0]                opcode;
  logic [3:0]                target;
  logic                      is_lookup;
  logic                      is_config;
  logic [3:0]                dest;
  logic [SLIM_PAYLOAD_W-1:0] payload;

  assign opcode    = req_data[REQ_OP_LO +: 4];
  assign target    = req_data[REQ_TARGET_LO +: 4];
  assign is_lookup = (opcode == OP_RD_SHARED)   || (opcode == OP_RD_UNIQUE) ||
                     (opcode == OP_EVICT_CLEAN) || (opcode == OP_EVICT_DIRTY);
  assign is_config = (opcode == OP_CFG_READ)    || (opcode == OP_CFG_WRITE);

  // Reserved opcodes and unknown targets go to the top registers, which answer ERROR.
  always_comb begin
    if (is_lookup) begin
      dest = {1'b0, bank_of(req_data[REQ_ADDR_LO +: ADDR_W])};
    end else if (is_config && !target[3]) begin
      dest = target;
    end else begin
      dest = DEST_TOP;
    end
  end

  assign payload = is_config ? {req_data[REQ_WDATA_LO +: 32], req_data[REQ_TARGET_LO +: 12]}
                             : {4'b0, req_data[REQ_ADDR_LO +: ADDR_W]};

  // ---------------------------------------------------------------- input register
  // The destination is kept one-hot and is zero without a request, so that
  // the router's arbiters read it straight from flops.
  logic              in_valid;
  logic [BANKS:0]    in_request;
  logic [BODY_W-1:0] in_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_request <= '0;
    end else begin
      in_valid   <= req_valid;
      in_request <= req_valid ? (BANKS+1)'(1) << dest : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      in_body <= {payload, req_data[REQ_OP_LO +: SLIM_PAYLOAD_LO]};
    end
  end

  // ---------------------------------------------------------------- input buffer
  logic [BODY_W-1:0] buffer_body;
  logic [BANKS:0]    request_unused;

  lsf_fifo #(
    .WIDTH  (BODY_W + BANKS + 1),
    .DEPTH  (LINK_CREDITS),
    .BYPASS (1'b1),
    .TAG_W  (BANKS + 1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   ({in_body, in_request}),
    .out_valid (),
    .out_data  ({buffer_body, request_unused}),
    .pop       (head_pop),
    .full      (),
    .out_tag   (head_request)
  );

  assign head_data = {LINK, buffer_body};

  // ---------------------------------------------------------------- credits
  lsf_credit_return #(
    .INITIAL (LINK_CREDITS)
  ) u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .ready  (ready),
    .free   (head_pop),
    .credit (req_credit)
  );

endmodule
