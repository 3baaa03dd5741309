// ============================================================================
// lsf_bank_pkg.sv : bank pipeline types, sizes and helpers
// ============================================================================

package lsf_bank_pkg;

  import lsf_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int LINE_W            = TAG_W + SET_W;
  localparam int WAY_WORD_W        = 64;
  localparam int REPL_WORD_W       = 32;
  localparam int COUNTER_W         = 6;
  localparam int PLRU_W            = 7;
  localparam int ENTRY_W           = 5;
  localparam int INPUT_ENTRIES     = 4;
  localparam int UPDATE_ENTRIES    = 4;
  localparam int RSP_QUEUE_ENTRIES = 6;
  localparam int SNP_QUEUE_ENTRIES = 8;
  localparam int SRP_CREDITS       = 4;
  localparam int CREDIT_W          = 4;

  localparam logic [COUNTER_W-1:0] COUNTER_MAX = 6'd63;

  // Way word: sharer vector 63:32, state 31:29, tag 28:0. The all-zero
  // word is the invalid pattern written by the initialization sweep.
  localparam int WAY_TAG_LO    = 0;
  localparam int WAY_STATE_LO  = 29;
  localparam int WAY_VECTOR_LO = 32;

  // Replacement word: spare 31, region counters 30:7 (region 0 in 12:7,
  // region 3 in 30:25), pseudo-LRU tree 6:0.
  localparam int REPL_PLRU_LO    = 0;
  localparam int REPL_COUNTER_LO = 7;

  // ---------------------------------------------------------------- operation kinds
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FIND   = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // ---------------------------------------------------------------- types
  typedef struct packed {
    logic [3:0]       opcode;
    logic [4:0]       core;
    logic [TXN_W-1:0] txn;
    logic [1:0]       link;
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
  } lookup_t;

  typedef struct packed {
    lookup_t     request;
    logic [31:0] data;
  } request_t;

  // The data field holds the write data of a configuration packet or the
  // cores of a find.
  typedef struct packed {
    logic [1:0]  kind;
    logic        replay;
    logic [2:0]  slot;
    lookup_t     request;
    logic [31:0] data;
    logic [1:0]  entry;
    logic [2:0]  way;
    logic        first;
  } op_t;

  typedef struct packed {
    logic [SET_W-1:0]       set;
    logic [2:0]             way;
    logic                   way_write;
    logic [WAY_WORD_W-1:0]  way_word;
    logic                   repl_write;
    logic [REPL_WORD_W-1:0] repl_word;
    logic                   find;
    logic [1:0]             entry;
  } update_t;

  // ---------------------------------------------------------------- pseudo-LRU tree
  function automatic logic [2:0] plru_victim(input logic [PLRU_W-1:0] tree,
                                             input logic [WAYS-1:0]   eligible);
    logic       upper;
    logic [3:0] half;
    logic       high_pair;
    logic [1:0] pair;
    logic       high_way;

    upper = tree[0] ? (|eligible[7:4]) : !(|eligible[3:0]);
    half = upper ? eligible[7:4] : eligible[3:0];

    high_pair = (upper ? tree[2] : tree[1]) ? (|half[3:2]) : !(|half[1:0]);
    pair = high_pair ? half[3:2] : half[1:0];

    high_way = tree[3 + {upper, high_pair}] ? pair[1] : !pair[0];
    return {upper, high_pair, high_way};
  endfunction

  function automatic logic [PLRU_W-1:0] plru_touch(input logic [PLRU_W-1:0] tree,
                                                   input logic [2:0]        way);
    logic [PLRU_W-1:0] result;

    result = tree;
    result[0] = !way[2];
    if (way[2]) begin
      result[2] = !way[1];
    end else begin
      result[1] = !way[1];
    end
    result[3 + way[2:1]] = !way[0];
    return result;
  endfunction

  // ---------------------------------------------------------------- small helpers
  function automatic logic [5:0] count_ones(input logic [CORES-1:0] bits);
    logic [15:0][1:0] level1;
    logic [7:0][2:0]  level2;
    logic [3:0][3:0]  level3;
    logic [1:0][4:0]  level4;

    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    return {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // Population count split over two stages, bytes first.
  function automatic logic [3:0][3:0] count_bytes(input logic [CORES-1:0] bits);
    logic [3:0][3:0] counts;

    for (int i = 0; i < 4; i++) begin
      counts[i] = 4'(count_ones({24'b0, bits[8*i +: 8]}));
    end
    return counts;
  endfunction

  function automatic logic [5:0] sum_bytes(input logic [3:0][3:0] counts);
    return ({2'b0, counts[0]} + {2'b0, counts[1]}) + ({2'b0, counts[2]} + {2'b0, counts[3]});
  endfunction

  function automatic logic at_least_two(input logic [31:0] bits);
    logic [15:0] pair_any;
    logic [15:0] pair_two;
    logic [7:0]  quad_any;
    logic [7:0]  quad_two;
    logic [3:0]  octet_any;
    logic [3:0]  octet_two;

    for (int i = 0; i < 16; i++) begin
      pair_any[i] = bits[2*i] | bits[2*i+1];
      pair_two[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_any[i] = pair_any[2*i] | pair_any[2*i+1];
      quad_two[i] = pair_two[2*i] | pair_two[2*i+1] | (pair_any[2*i] & pair_any[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octet_any[i] = quad_any[2*i] | quad_any[2*i+1];
      octet_two[i] = quad_two[2*i] | quad_two[2*i+1] | (quad_any[2*i] & quad_any[2*i+1]);
    end
    return (|octet_two) || ((octet_any[0] | octet_any[1]) && (octet_any[2] | octet_any[3]))
        || (octet_any[0] && octet_any[1]) || (octet_any[2] && octet_any[3]);
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;

    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest_of_four(input logic [3:0] bits);
    logic [1:0] index;

    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] encode_eight(input logic [7:0] onehot);
    logic [2:0] index;

    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

endpackage
