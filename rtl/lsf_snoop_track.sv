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
  // Each bank keeps the stamp of its first snoop on the link since the link
  // was last drained. A bank's snoops leave in the order formed, so every
  // snoop of the bank still in doubt has that stamp or a later one.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic push;

    assign push = sent && (sent_bank == 3'(b));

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
      end
    end
  end

endmodule
