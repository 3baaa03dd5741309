// ============================================================================
// lsf_pkg.sv : message fields and codes of Larawago-SF
// ============================================================================

package lsf_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LINKS          = 4;
  localparam int BANKS          = 8;
  localparam int CORES          = 32;
  localparam int SETS           = 256;
  localparam int WAYS           = 8;
  localparam int BCAST_ENTRIES  = 4;
  localparam int HELD_ENTRIES   = 8;
  localparam int BCAST_BASE     = 28;

  // ---------------------------------------------------------------- widths
  localparam int REQ_W          = 96;
  localparam int RSP_W          = 64;
  localparam int SNP_W          = 80;
  localparam int SRP_W          = 40;
  localparam int BANK_RSP_W     = 66;
  localparam int BANK_SNP_W     = 115;
  localparam int BANK_SRP_W     = 12;
  localparam int ADDR_W         = 40;
  localparam int TAG_W          = 29;
  localparam int SET_W          = 8;
  localparam int TXN_W          = 8;
  localparam int SEQ_W          = 6;

  // ---------------------------------------------------------------- request fields
  localparam int REQ_OP_LO      = 0;
  localparam int REQ_CORE_LO    = 4;
  localparam int REQ_TXN_LO     = 9;
  localparam int REQ_ADDR_LO    = 17;
  localparam int REQ_TARGET_LO  = 17;
  localparam int REQ_REG_LO     = 21;
  localparam int REQ_LINK_LO    = 61;
  localparam int REQ_WDATA_LO   = 64;

  // ---------------------------------------------------------------- response fields
  localparam int RSP_OP_LO      = 0;
  localparam int RSP_CORE_LO    = 4;
  localparam int RSP_TXN_LO     = 9;
  localparam int RSP_BANK_LO    = 17;
  localparam int RSP_SEQ_LO     = 20;
  localparam int RSP_TOP_BIT    = 26;
  localparam int RSP_SNOOPS_LO  = 27;
  localparam int RSP_BCAST_BIT  = 33;
  localparam int RSP_RDATA_LO   = 32;

  // ---------------------------------------------------------------- snoop fields
  localparam int SNP_OP_LO      = 0;
  localparam int SNP_MASK_LO    = 4;
  localparam int SNP_ENTRY_LO   = 12;
  localparam int SNP_BANK_LO    = 17;
  localparam int SNP_ADDR_LO    = 20;
  localparam int SNP_CORE_LO    = 60;
  localparam int SNP_TXN_LO     = 65;
  localparam int SNP_STAMP_LO   = 73;

  // ---------------------------------------------------------------- snoop response fields
  localparam int SRP_OP_LO      = 0;
  localparam int SRP_CORE_LO    = 4;
  localparam int SRP_ENTRY_LO   = 9;
  localparam int SRP_BANK_LO    = 14;

  // ---------------------------------------------------------------- bank snoop fields
  localparam int BSNP_OP_LO     = 0;
  localparam int BSNP_VEC_LO    = 4;
  localparam int BSNP_ENTRY_LO  = 36;
  localparam int BSNP_TAG_LO    = 41;
  localparam int BSNP_SET_LO    = 70;
  localparam int BSNP_CORE_LO   = 78;
  localparam int BSNP_TXN_LO    = 83;
  localparam int BSNP_STAMP_LO  = 91;

  // ---------------------------------------------------------------- bank snoop reply fields
  localparam int BSRP_OP_LO     = 0;
  localparam int BSRP_CORE_LO   = 2;
  localparam int BSRP_ENTRY_LO  = 7;

  // ---------------------------------------------------------------- request opcodes
  localparam logic [3:0] OP_RD_SHARED   = 4'd1;
  localparam logic [3:0] OP_RD_UNIQUE   = 4'd2;
  localparam logic [3:0] OP_EVICT_CLEAN = 4'd3;
  localparam logic [3:0] OP_EVICT_DIRTY = 4'd4;
  localparam logic [3:0] OP_CFG_READ    = 4'd8;
  localparam logic [3:0] OP_CFG_WRITE   = 4'd9;

  // ---------------------------------------------------------------- response opcodes
  localparam logic [3:0] RSP_GRANT_SHARED = 4'd1;
  localparam logic [3:0] RSP_GRANT_UNIQUE = 4'd2;
  localparam logic [3:0] RSP_ACK          = 4'd3;
  localparam logic [3:0] RSP_CFG_DATA     = 4'd4;
  localparam logic [3:0] RSP_CFG_ACK      = 4'd5;
  localparam logic [3:0] RSP_CFG_BUSY     = 4'd6;
  localparam logic [3:0] RSP_ERROR        = 4'd7;

  // ---------------------------------------------------------------- snoop opcodes
  localparam logic [3:0] SNP_FWD_SHARED = 4'd1;
  localparam logic [3:0] SNP_FWD_INV    = 4'd2;
  localparam logic [3:0] SNP_INV        = 4'd3;
  localparam logic [3:0] SNP_RECALL     = 4'd4;
  localparam logic [3:0] SNP_BCAST_READ = 4'd5;
  localparam logic [3:0] SNP_BCAST_INV  = 4'd6;

  // ---------------------------------------------------------------- snoop response opcodes
  localparam logic [3:0] SRP_ACK  = 4'd1;
  localparam logic [3:0] SRP_FIND = 4'd2;
  localparam logic [3:0] SRP_MISS = 4'd3;

  // ---------------------------------------------------------------- bank snoop reply opcodes
  localparam logic [1:0] BSRP_ACK      = 2'd1;
  localparam logic [1:0] BSRP_FIND     = 2'd2;
  localparam logic [1:0] BSRP_COMPLETE = 2'd3;

  // ---------------------------------------------------------------- filter states
  localparam logic [2:0] ST_INVALID = 3'd0;
  localparam logic [2:0] ST_SHARED  = 3'd1;
  localparam logic [2:0] ST_OWNED   = 3'd2;

  // ---------------------------------------------------------------- registers
  localparam logic [3:0]  CFG_TARGET_TOP  = 4'd8;
  localparam logic [31:0] TOP_ID_VALUE    = 32'h4C53_4601;
  localparam logic [31:0] BANK_ID_VALUE   = 32'h4C53_4201;
  localparam logic [7:0]  TOP_REG_ID      = 8'd0;
  localparam logic [7:0]  TOP_REG_SCRATCH = 8'd1;
  localparam logic [7:0]  TOP_REG_BIST    = 8'd2;
  localparam logic [7:0]  BANK_REG_ID     = 8'd0;
  localparam logic [7:0]  BANK_REG_BIST   = 8'd1;
  localparam logic [7:0]  BANK_REG_STATUS = 8'd2;
  localparam logic [7:0]  BANK_REG_LOOKUPS    = 8'd3;
  localparam logic [7:0]  BANK_REG_BROADCASTS = 8'd4;
  localparam logic [7:0]  BANK_REG_RECALLS    = 8'd5;

  // ---------------------------------------------------------------- top request format
  // Link buffers and the router carry a request with wdata folded into the
  // unused address bits: payload {wdata, reg, target} or {4'b0, addr}.
  localparam int SLIM_REQ_W      = 63;
  localparam int SLIM_PAYLOAD_LO = 17;
  localparam int SLIM_PAYLOAD_W  = 44;
  localparam logic [3:0] DEST_TOP = 4'd8;

  // ---------------------------------------------------------------- credits
  localparam int LINK_CREDITS     = 8;
  localparam int BANK_REQ_CREDITS = 4;
  localparam int TOP_RSP_CREDITS  = 4;
  localparam int TOP_SNP_CREDITS  = 2;

  // ---------------------------------------------------------------- bank hash
  function automatic logic [2:0] bank_of(input logic [ADDR_W-1:0] addr);
    return addr[2:0] ^ addr[13:11] ^ addr[16:14];
  endfunction

endpackage
