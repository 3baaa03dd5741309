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
  // count of its snoops from the candidate on (0 for none, saturating at 3).
  // Once that count covers the link's outstanding snoops, every earlier
  // snoop of the bank has been delivered and the candidate's stamp takes
  // over. Once the link has drained, none is in doubt.
  //
  // The snoop and credit flags arrive late from the east edge, so the
  // compares are made on the registered count and the flags only select.
  // With in_doubt = remaining + sent, in_doubt <= k holds exactly when
  // outstanding < k + 1 + credit - sent, for k of 1 or more.
  logic       drained;
  logic [5:0] below;

  assign below[0] = 1'b0;

  for (genvar j = 1; j < 6; j++) begin : g_below
    assign below[j] = (outstanding < 4'(j));
  end

  assign drained = credit ? below[2] : below[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             push;
    logic [SEQ_W-1:0] candidate_stamp;
    logic [1:0]       candidate_count;
    logic [1:0]       count_up;
    logic [2:0]       count_index;
    logic [2:0]       up_index;
    logic [SEQ_W-1:0] next_stamp;
    logic [1:0]       next_count;
    logic             cover_kept;
    logic             cover_other;
    logic             cover_own;
    logic             promote;

    assign push     = sent && (sent_bank == 3'(b));
    assign count_up = (candidate_count == 2'd3) ? 2'd3 : candidate_count + 2'd1;

    // Candidate covers the link: with no snoop, another bank's, or its own
    assign count_index = 3'(candidate_count);
    assign up_index    = 3'(count_up);
    assign cover_kept  = (candidate_count != 2'd0)
                      && (credit ? below[count_index + 3'd2] : below[count_index + 3'd1]);
    assign cover_other = (candidate_count != 2'd0)
                      && (credit ? below[count_index + 3'd1] : below[count_index]);
    assign cover_own   = credit ? below[up_index + 3'd1] : below[up_index];

    assign promote    = held_valid[b] && (!sent ? cover_kept : (push ? cover_own : cover_other));
    assign next_stamp = (candidate_count == 2'd0) ? sent_stamp : candidate_stamp;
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
