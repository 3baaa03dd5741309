// ============================================================================
// lsf_snoop_track.sv : snoops of one link not yet known delivered
// ============================================================================

module lsf_snoop_track
  import lsf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   sent,
  input  logic [2:0]                             sent_bank,
  input  logic [SEQ_W-1:0]                       sent_stamp,
  input  logic                                   credit,

  output logic [BANKS-1:0][TRACK_W-1:0]      count_next,
  output logic [BANKS-1:0]                       held_valid,
  output logic [BANKS-1:0][SEQ_W-1:0]            held_stamp
);

  // The mesh end returns a credit for each snoop that it delivers, but not
  // which one, and it may deliver the banks' snoops in any order. After a
  // delivery a bank has at most as many snoops of the link in doubt as
  // remain outstanding, and the oldest of them are known delivered.
  // Credits that come back while none is outstanding are the mesh end's
  // initial ones.
  logic       delivered;
  logic [3:0] outstanding;
  logic [3:0] remaining;

  assign delivered = credit && (outstanding != '0);
  assign remaining = outstanding - 4'(delivered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= remaining + 4'(sent);
    end
  end

  // ---------------------------------------------------------------- bank stamps
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [TRACK_W-1:0]                   count;
    logic                                     push;
    logic                                     known;
    logic [TRACK_DEPTH-1:0][SEQ_W-1:0]    stamp;

    assign push          = sent && (sent_bank == 3'(b));
    assign known         = 4'(count) > remaining;
    assign count_next[b] = count - TRACK_W'(known) + TRACK_W'(push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_next[b];
      end
    end

    // Oldest stamp at the bottom
    always_ff @(posedge clk) begin
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        if (push && TRACK_W'(i) == TRACK_W'(count - TRACK_W'(known))) begin
          stamp[i] <= sent_stamp;
        end else if (known && i < TRACK_DEPTH - 1) begin
          stamp[i] <= stamp[i+1];
        end
      end
    end

    assign held_valid[b] = (count != '0);
    assign held_stamp[b] = stamp[0];
  end

endmodule
