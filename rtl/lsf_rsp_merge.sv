// ============================================================================
// lsf_rsp_merge.sv : response queues and per-link merge
// ============================================================================

module lsf_rsp_merge
  import lsf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ready,

  input  logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0][BANK_RSP_W-1:0] bank_data,
  output logic [BANKS-1:0]                 bank_credit,

  input  logic                             top_valid,
  input  logic [1:0]                       top_link,
  input  logic [RSP_W-1:0]                 top_data,
  output logic                             top_taken,

  output logic [LINKS-1:0]                 rsp_valid,
  output logic [LINKS-1:0][RSP_W-1:0]      rsp_data,
  input  logic [LINKS-1:0]                 rsp_credit,

  input  logic [LINKS-1:0]                 snp_valid,
  input  logic [LINKS-1:0][SNP_W-1:0]      snp_data,
  input  logic [LINKS-1:0]                 snp_credit,
  output logic [BANKS-1:0]                 window_clear,
  output logic [LINKS-1:0]                 link_drain
);

  // The queue drops the bank field and the top bit, which a bank always sends
  // as 0, and keeps the link one-hot below the response.
  localparam int ENTRY_W = RSP_W - 4;
  localparam int SOURCES = BANKS + 1;

  logic [BANKS-1:0][LINKS-1:0]    head_request;
  logic [BANKS-1:0][LINKS-1:0]    window_closed;
  logic [SOURCES-1:0][RSP_W-1:0]  head_rsp;
  logic [BANKS-1:0]               pop;
  logic [LINKS-1:0][SOURCES-1:0]  grant;

  // ---------------------------------------------------------------- snoop tracking
  // The snoops that each link's mesh end may still hold, followed from the
  // snoop output registers and the registered snoop credits at the east edge
  logic [LINKS-1:0][BANKS-1:0]             held_valid;
  logic [LINKS-1:0][BANKS-1:0][SEQ_W-1:0]  held_stamp;

  for (genvar l = 0; l < LINKS; l++) begin : g_track
    lsf_snoop_track u_track (
      .clk        (clk),
      .rst_n      (rst_n),
      .sent       (snp_valid[l]),
      .sent_bank  (snp_data[l][SNP_BANK_LO +: 3]),
      .sent_stamp (snp_data[l][SNP_STAMP_LO +: SEQ_W]),
      .credit     (snp_credit[l]),
      .held_valid (held_valid[l]),
      .held_stamp (held_stamp[l])
    );
  end

  // ---------------------------------------------------------------- bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]         link;
    logic [LINKS-1:0]   arrive_request;
    logic [ENTRY_W-1:0] arrive_entry;
    logic               queue_valid;
    logic [LINKS-1:0]   queue_request;
    logic [ENTRY_W-1:0] queue_entry;
    logic               head_valid;
    logic [LINKS-1:0]   head_link;
    logic [ENTRY_W-1:0] head_entry;
    logic               refill;

    assign link           = bank_data[b][BANK_RSP_W-1 -: 2];
    assign arrive_request = LINKS'(1) << link;
    assign arrive_entry   = {bank_data[b][RSP_W-1:RSP_TOP_BIT+1],
                             bank_data[b][RSP_SEQ_LO +: SEQ_W],
                             bank_data[b][RSP_BANK_LO-1:0]};

    // The queue stands anywhere between the bank's row and the north edge,
    // and only its oldest entry is registered beside the link arbiters. The
    // loop from head to grant and back then stays at the north edge, and a
    // grant crosses the die only once, to the queue pointers.
    lsf_fifo #(
      .WIDTH  (ENTRY_W + LINKS),
      .DEPTH  (TOP_RSP_CREDITS - 1),
      .BYPASS (1'b1),
      .TAG_W  (0)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (bank_valid[b]),
      .in_data   ({arrive_entry, arrive_request}),
      .out_valid (queue_valid),
      .out_data  ({queue_entry, queue_request}),
      .pop       (refill),
      .full      (),
      .out_tag   ()
    );

    // ---------------------------------------------------------------- head register
    assign refill = !head_valid || pop[b];

    logic [LINKS-1:0] link_next;

    assign link_next = refill ? (queue_valid ? queue_request : '0) : head_link;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        head_link  <= '0;
      end else if (refill) begin
        head_valid <= queue_valid;
        head_link  <= link_next;
      end
    end

    logic [ENTRY_W-1:0] head_next;

    assign head_next = (refill && queue_valid) ? queue_entry : head_entry;

    always_ff @(posedge clk) begin
      head_entry <= head_next;
    end

    assign head_request[b] = head_link;

    // ---------------------------------------------------------------- snoop window
    // Every snoop of the bank that the mesh end may still hold on a link
    // must stay fewer than 32 responses behind, or the mesh end can never
    // deliver it. The tracked stamp is that of the oldest or an earlier
    // one. It is compared with the next head and registered, so the hold
    // starts two cycles after the snoop leaves and ends a cycle late. The
    // bank lets no more than 15 responses pass a snoop that the top has not
    // sent, so at least 16 more must leave on the link before the hold is
    // needed.
    logic [SEQ_W-1:0] head_seq;

    assign head_seq = head_entry[RSP_BANK_LO +: SEQ_W];

    logic [LINKS-1:0] near_closing;

    for (genvar l = 0; l < LINKS; l++) begin : g_window
      logic             closed;
      logic [SEQ_W-1:0] last_sent;
      logic [SEQ_W-1:0] passed;

      // Off the arbiter's path
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          closed <= 1'b0;
        end else begin
          closed <= held_valid[l][b] && link_next[l]
                 && (head_next[RSP_BANK_LO +: SEQ_W] == held_stamp[l][b] + SEQ_W'(32));
        end
      end

      // Last sequence number sent
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last_sent <= '0;
        end else if (grant[l][b]) begin
          last_sent <= head_seq;
        end
      end

      assign window_closed[b][l] = closed;

      // Responses sent past the tracked stamp, 12 to 47
      assign passed          = last_sent - held_stamp[l][b];
      assign near_closing[l] = held_valid[l][b] && (passed >= SEQ_W'(12)) && (passed < SEQ_W'(48));
    end

    // No response of the bank that is formed now can be held while every
    // tracked stamp has fewer than 12 responses past it. The bank has at
    // most 16 formed and not sent on a link, and the flag reaches the
    // snoop fan-out two cycles late, in which 2 more can pass.
    logic clear;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear <= 1'b1;
      end else begin
        clear <= (near_closing == '0);
      end
    end

    assign window_clear[b] = clear;

    assign head_rsp[b] = {head_entry[ENTRY_W-1:RSP_BANK_LO + SEQ_W],
                          1'b0,
                          head_entry[RSP_BANK_LO +: SEQ_W],
                          3'(b),
                          head_entry[RSP_BANK_LO-1:0]};

    always_comb begin
      pop[b] = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        pop[b] |= grant[l][b];
      end
    end

    lsf_credit_return #(
      .INITIAL (TOP_RSP_CREDITS)
    ) u_credit (
      .clk    (clk),
      .rst_n  (rst_n),
      .ready  (ready),
      .free   (pop[b]),
      .credit (bank_credit[b])
    );
  end

  assign head_rsp[BANKS] = top_data;

  // ---------------------------------------------------------------- link merge
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [SOURCES-1:0] request;
    logic               available;
    logic               send;
    logic [RSP_W-1:0]   send_data;

    for (genvar s = 0; s < BANKS; s++) begin : g_source
      assign request[s] = head_request[s][l] && !window_closed[s][l];
    end

    assign request[BANKS] = top_valid && (top_link == 2'(l));

    // While a response of the link is held, the snoop fan-out sends no
    // snoop on the link, so that the link drains and its stamps clear.
    logic [BANKS-1:0] closed_any;

    for (genvar b = 0; b < BANKS; b++) begin : g_closed
      assign closed_any[b] = window_closed[b][l];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_drain[l] <= 1'b0;
      end else begin
        link_drain[l] <= |closed_any;
      end
    end

    lsf_credit_count #(
      .WIDTH (4)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (rsp_credit[l]),
      .take      (send),
      .available (available)
    );

    lsf_arbiter #(
      .N (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (available),
      .grant   (grant[l]),
      .state   ()
    );

    assign send = |grant[l];

    always_comb begin
      send_data = '0;
      for (int s = 0; s < SOURCES; s++) begin
        send_data |= grant[l][s] ? head_rsp[s] : '0;
      end
    end

    // ---------------------------------------------------------------- output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[l] <= 1'b0;
      end else begin
        rsp_valid[l] <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        rsp_data[l] <= send_data;
      end
    end
  end

  always_comb begin
    top_taken = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      top_taken |= grant[l][BANKS];
    end
  end

endmodule
