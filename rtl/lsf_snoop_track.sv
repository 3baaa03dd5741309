// ============================================================================
// lsf_snoop_track.sv : oldest snoop stamps of one link in doubt
// ============================================================================

module lsf_snoop_track
  import lsf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sent,
  input  logic [2:0]                  sent_bank,
  input  logic [SEQ_W-1:0]            sent_stamp,
  input  logic                        credit,

  output logic [BANKS-1:0]            held_valid,
  output logic [BANKS-1:0][SEQ_W-1:0] held_stamp
);

  // The mesh end returns a credit for each snoop that it delivers, but not
  // which one. Once every snoop sent on the link has been credited, none is
  // in doubt. Credits that come back while none is outstanding are the mesh
  // end's initial ones.
  logic       delivered;
  logic       drained;
  logic [3:0] outstanding;
  logic [3:0] remaining;

  assign delivered = credit && (outstanding != '0);
  assign remaining = outstanding - 4'(delivered);
  assign drained   = (remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= remaining + 4'(sent);
    end
  end

  // ---------------------------------------------------------------- bank stamps
  // A bank's snoops are delivered in the order formed, so at most the last
  // `remaining` of them are still in doubt, whichever bank the credits were
  // for. Each bank keeps the stamp of its oldest snoop that may be in doubt,
  // and a candidate, the first of its snoops sent after that one, with the
  // count of its snoops from the candidate on (0 for none, saturating at 3).
  // Once that count covers the link's outstanding snoops, every earlier
  // snoop of the bank has been delivered and the candidate's stamp takes
  // over. Once the link has drained, none is in doubt.
  logic [3:0] in_doubt;
  logic [3:0] covered;

  assign in_doubt = remaining + 4'(sent);

  assign covered[0] = 1'b0;

  for (genvar k = 1; k < 4; k++) begin : g_cover
    assign covered[k] = (in_doubt <= 4'(k));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             push;
    logic [SEQ_W-1:0] candidate_stamp;
    logic [1:0]       candidate_count;
    logic [SEQ_W-1:0] next_stamp;
    logic [1:0]       next_count;
    logic             promote;

    assign push = sent && (sent_bank == 3'(b));

    assign next_stamp = (candidate_count == 2'd0) ? sent_stamp : candidate_stamp;
    assign next_count = (push && (candidate_count != 2'd3)) ? candidate_count + 2'd1 : candidate_count;
    assign promote    = held_valid[b] && covered[next_count];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[b] <= 1'b0;
      end else if (push) begin
        held_valid[b] <= 1'b1;
      end else if (drained) begin
        held_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && (!held_valid[b] || drained)) begin
        held_stamp[b] <= sent_stamp;
      end else if (promote) begin
        held_stamp[b] <= next_stamp;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_count <= 2'd0;
      end else if (!held_valid[b] || drained || promote) begin
        candidate_count <= 2'd0;
      end else begin
        candidate_count <= next_count;
      end
    end

    always_ff @(posedge clk) begin
      if (candidate_count == 2'd0) begin
        candidate_stamp <= sent_stamp;
      end
    end
  end

endmodule
