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
  // A bank's snoops are delivered in the order formed, so at most the last
  // `remaining` of them are still in doubt, whichever bank the credits were
  // for. Each bank keeps the stamp of its oldest snoop that may be in doubt,
  // and a candidate, the first of its snoops sent after that one, with the
  // count of its snoops from the candidate on (0 for none, saturating at 15,
  // the link's credits). Once that count covers the link's snoops in doubt,
  // every earlier snoop of the bank has been delivered and the candidate's
  // stamp takes over. Once the link has drained, none is in doubt.
  //
  // The snoop and credit flags arrive late from the east edge, so the
  // compares are made on the registered counts and the flags only select.
  // With in_doubt = remaining + sent, the candidate covers the link when
  // count >= outstanding - credit + sent, for a nonzero outstanding.
  logic drained;

  assign drained = credit ? (outstanding < 4'd2) : (outstanding == 4'd0);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             push;
    logic [SEQ_W-1:0] candidate_stamp;
    logic [3:0]       candidate_count;
    logic [3:0]       count_up;
    logic             saturated;
    logic [4:0]       margin;
    logic             reach_plus;
    logic             reach_even;
    logic             reach_minus;
    logic [SEQ_W-1:0] next_stamp;
    logic [3:0]       next_count;
    logic             cover_kept;
    logic             cover_other;
    logic             cover_own;
    logic             promote;

    assign push      = sent && (sent_bank == 3'(b));
    assign saturated = (candidate_count == 4'd15);
    assign count_up  = saturated ? 4'd15 : candidate_count + 4'd1;

    // Count against outstanding: one more, equal, one fewer
    assign margin      = {1'b0, candidate_count} - {1'b0, outstanding};
    assign reach_even  = !margin[4];
    assign reach_minus = !margin[4] && (margin != 5'd0);
    assign reach_plus  = !margin[4] || (margin == 5'h1f);

    // Candidate covers the link: with no snoop, another bank's, or its own
    assign cover_kept  = (candidate_count != 4'd0) && (credit ? reach_plus : reach_even);
    assign cover_other = (candidate_count != 4'd0) && (credit ? reach_even : reach_minus);
    assign cover_own   = credit ? reach_plus : (saturated ? reach_minus : reach_even);

    assign promote    = held_valid[b] && (!sent ? cover_kept : (push ? cover_own : cover_other));
    assign next_stamp = (candidate_count == 4'd0) ? sent_stamp : candidate_stamp;
    assign next_count = push ? count_up : candidate_count;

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
        candidate_count <= 4'd0;
      end else if (!held_valid[b] || drained || promote) begin
        candidate_count <= 4'd0;
      end else begin
        candidate_count <= next_count;
      end
    end

    always_ff @(posedge clk) begin
      if (candidate_count == 4'd0) begin
        candidate_stamp <= sent_stamp;
      end
    end
  end

endmodule
