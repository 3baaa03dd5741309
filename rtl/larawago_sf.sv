// ============================================================================
// larawago_sf.sv : Larawago-SF snoop filter top level
// ============================================================================

module larawago_sf
  import lsf_pkg::*;
(
  input  logic               clk,
  input  logic               scan_clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [35:0]        scan_in,
  output logic [35:0]        scan_out,

  input  logic               req0_valid,
  input  logic [REQ_W-1:0]   req0_data,
  output logic               req0_credit,
  output logic               rsp0_valid,
  output logic [RSP_W-1:0]   rsp0_data,
  input  logic               rsp0_credit,
  output logic               snp0_valid,
  output logic [SNP_W-1:0]   snp0_data,
  input  logic               snp0_credit,
  input  logic               srp0_valid,
  input  logic [SRP_W-1:0]   srp0_data,
  output logic               srp0_credit,

  input  logic               req1_valid,
  input  logic [REQ_W-1:0]   req1_data,
  output logic               req1_credit,
  output logic               rsp1_valid,
  output logic [RSP_W-1:0]   rsp1_data,
  input  logic               rsp1_credit,
  output logic               snp1_valid,
  output logic [SNP_W-1:0]   snp1_data,
  input  logic               snp1_credit,
  input  logic               srp1_valid,
  input  logic [SRP_W-1:0]   srp1_data,
  output logic               srp1_credit,

  input  logic               req2_valid,
  input  logic [REQ_W-1:0]   req2_data,
  output logic               req2_credit,
  output logic               rsp2_valid,
  output logic [RSP_W-1:0]   rsp2_data,
  input  logic               rsp2_credit,
  output logic               snp2_valid,
  output logic [SNP_W-1:0]   snp2_data,
  input  logic               snp2_credit,
  input  logic               srp2_valid,
  input  logic [SRP_W-1:0]   srp2_data,
  output logic               srp2_credit,

  input  logic               req3_valid,
  input  logic [REQ_W-1:0]   req3_data,
  output logic               req3_credit,
  output logic               rsp3_valid,
  output logic [RSP_W-1:0]   rsp3_data,
  input  logic               rsp3_credit,
  output logic               snp3_valid,
  output logic [SNP_W-1:0]   snp3_data,
  input  logic               snp3_credit,
  input  logic               srp3_valid,
  input  logic [SRP_W-1:0]   srp3_data,
  output logic               srp3_credit
);

  localparam int ROWS = BANKS / 2;

  // ---------------------------------------------------------------- clock and reset
  logic            core_clk;
  logic            north_rst_n;
  logic            router_rst_n;
  logic            east_rst_n;
  logic [ROWS-1:0] row_rst_n;

  lsf_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  lsf_reset #(
    .ROWS (ROWS)
  ) u_reset (
    .clk         (core_clk),
    .rst_n_async  (rst_n),
    .north_rst_n  (north_rst_n),
    .router_rst_n (router_rst_n),
    .east_rst_n   (east_rst_n),
    .row_rst_n    (row_rst_n)
  );

  // ---------------------------------------------------------------- link ports
  logic [LINKS-1:0]                 req_valid;
  logic [LINKS-1:0][REQ_W-1:0]      req_data;
  logic [LINKS-1:0]                 req_credit;
  logic [LINKS-1:0]                 rsp_valid;
  logic [LINKS-1:0][RSP_W-1:0]      rsp_data;
  logic [LINKS-1:0]                 rsp_credit;
  logic [LINKS-1:0]                 snp_valid;
  logic [LINKS-1:0][SNP_W-1:0]      snp_data;
  logic [LINKS-1:0]                 snp_credit;
  logic [LINKS-1:0]                 srp_valid;
  logic [LINKS-1:0][SRP_W-1:0]      srp_data;
  logic [LINKS-1:0]                 srp_credit;

  assign req_valid[0]     = req0_valid;
  assign req_data[0]      = req0_data;
  assign req0_credit      = req_credit[0];
  assign rsp0_valid       = rsp_valid[0];
  assign rsp0_data        = rsp_data[0];
  assign rsp_credit[0]    = rsp0_credit;
  assign snp0_valid       = snp_valid[0];
  assign snp0_data        = snp_data[0];
  assign snp_credit[0]    = snp0_credit;
  assign srp_valid[0]     = srp0_valid;
  assign srp_data[0]      = srp0_data;
  assign srp0_credit      = srp_credit[0];

  assign req_valid[1]     = req1_valid;
  assign req_data[1]      = req1_data;
  assign req1_credit      = req_credit[1];
  assign rsp1_valid       = rsp_valid[1];
  assign rsp1_data        = rsp_data[1];
  assign rsp_credit[1]    = rsp1_credit;
  assign snp1_valid       = snp_valid[1];
  assign snp1_data        = snp_data[1];
  assign snp_credit[1]    = snp1_credit;
  assign srp_valid[1]     = srp1_valid;
  assign srp_data[1]      = srp1_data;
  assign srp1_credit      = srp_credit[1];

  assign req_valid[2]     = req2_valid;
  assign req_data[2]      = req2_data;
  assign req2_credit      = req_credit[2];
  assign rsp2_valid       = rsp_valid[2];
  assign rsp2_data        = rsp_data[2];
  assign rsp_credit[2]    = rsp2_credit;
  assign snp2_valid       = snp_valid[2];
  assign snp2_data        = snp_data[2];
  assign snp_credit[2]    = snp2_credit;
  assign srp_valid[2]     = srp2_valid;
  assign srp_data[2]      = srp2_data;
  assign srp2_credit      = srp_credit[2];

  assign req_valid[3]     = req3_valid;
  assign req_data[3]      = req3_data;
  assign req3_credit      = req_credit[3];
  assign rsp3_valid       = rsp_valid[3];
  assign rsp3_data        = rsp_data[3];
  assign rsp_credit[3]    = rsp3_credit;
  assign snp3_valid       = snp_valid[3];
  assign snp3_data        = snp_data[3];
  assign snp_credit[3]    = snp3_credit;
  assign srp_valid[3]     = srp3_valid;
  assign srp_data[3]      = srp3_data;
  assign srp3_credit      = srp_credit[3];

  // ---------------------------------------------------------------- request links
  logic                             ready;
  logic [LINKS-1:0][BANKS:0]        head_request;
  logic [LINKS-1:0][SLIM_REQ_W-1:0] head_data;
  logic [LINKS-1:0]                 head_pop;
  logic [LINKS-1:0]                 route_taken;
  logic [BANKS:0][LINKS-1:0]        route_above;
  logic [BANKS:0]                   route_ready;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    lsf_link_in #(
      .LINK (2'(l))
    ) u_link_in (
      .clk           (core_clk),
      .rst_n         (north_rst_n),
      .ready         (ready),
      .req_valid     (req_valid[l]),
      .req_data      (req_data[l]),
      .req_credit    (req_credit[l]),
      .head_request  (head_request[l]),
      .head_data     (head_data[l]),
      .head_pop      (head_pop[l]),
      .route_request (head_request),
      .route_above   (route_above),
      .route_ready   (route_ready)
    );
  end

`ifndef SYNTHESIS
  // Pop and grant agree
  always_ff @(posedge core_clk) begin
    if (head_pop != route_taken) begin
      $error("link pops %b differ from router grants %b", head_pop, route_taken);
    end
  end
`endif

  // ---------------------------------------------------------------- router
  logic [BANKS-1:0]                 route_valid;
  logic [BANKS-1:0][SLIM_REQ_W-1:0] route_data;
  logic [BANKS-1:0]                 route_credit;
  logic                             config_valid;
  logic [SLIM_REQ_W-1:0]            config_data;
  logic                             config_accept;

  lsf_router u_router (
    .clk          (core_clk),
    .rst_n        (router_rst_n),
    .link_request (head_request),
    .link_data    (head_data),
    .link_pop     (route_taken),
    .link_above   (route_above),
    .link_ready   (route_ready),
    .bank_valid   (route_valid),
    .bank_data    (route_data),
    .bank_credit  (route_credit),
    .top_valid    (config_valid),
    .top_data     (config_data),
    .top_accept   (config_accept)
  );

  // ---------------------------------------------------------------- top registers
  logic                             top_rsp_valid;
  logic [1:0]                       top_rsp_link;
  logic [RSP_W-1:0]                 top_rsp_data;
  logic                             top_rsp_taken;
  logic [BANKS-1:0]                 bist_busy;
  logic [BANKS-1:0]                 bist_fail;

  lsf_cfg_decoder u_cfg_decoder (
    .clk        (core_clk),
    .rst_n      (router_rst_n),
    .req_valid  (config_valid),
    .req_data   (config_data),
    .req_accept (config_accept),
    .rsp_valid  (top_rsp_valid),
    .rsp_link   (top_rsp_link),
    .rsp_data   (top_rsp_data),
    .rsp_taken  (top_rsp_taken),
    .bist_busy  (bist_busy),
    .bist_fail  (bist_fail),
    .ready      (ready)
  );

  // ---------------------------------------------------------------- response merge
  logic [LINKS-1:0]                 snoop_credit;
  logic [BANKS-1:0]                 window_clear;
  logic [LINKS-1:0]                 link_drain;
  logic [BANKS-1:0]                 merge_valid;
  logic [BANKS-1:0][BANK_RSP_W-1:0] merge_data;
  logic [BANKS-1:0]                 merge_credit;

  lsf_rsp_merge u_rsp_merge (
    .clk         (core_clk),
    .rst_n       (north_rst_n),
    .ready       (ready),
    .bank_valid  (merge_valid),
    .bank_data   (merge_data),
    .bank_credit (merge_credit),
    .top_valid   (top_rsp_valid),
    .top_link    (top_rsp_link),
    .top_data    (top_rsp_data),
    .top_taken   (top_rsp_taken),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit),
    .snp_valid   (snp_valid),
    .snp_data    (snp_data),
    .snp_credit  (snoop_credit),
    .window_clear (window_clear),
    .link_drain  (link_drain)
  );

  // ---------------------------------------------------------------- snoop fan-out
  logic [BANKS-1:0]                 fanout_valid;
  logic [BANKS-1:0][BANK_SNP_W-1:0] fanout_data;
  logic [BANKS-1:0]                 fanout_credit;

  lsf_snoop_fanout u_snoop_fanout (
    .clk         (core_clk),
    .rst_n       (east_rst_n),
    .ready       (ready),
    .bank_valid  (fanout_valid),
    .bank_data   (fanout_data),
    .bank_credit (fanout_credit),
    .snp_valid   (snp_valid),
    .snp_data    (snp_data),
    .snp_credit  (snp_credit),
    .link_credit (snoop_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .window_clear (window_clear),
    .link_drain  (link_drain)
  );

  // ---------------------------------------------------------------- snoop response routing
  logic [BANKS-1:0]                 reply_valid;
  logic [BANKS-1:0][BANK_SRP_W-1:0] reply_data;
  logic [BANKS-1:0]                 reply_credit;

  lsf_srp_route u_srp_route (
    .clk         (core_clk),
    .rst_n       (east_rst_n),
    .ready       (ready),
    .srp_valid   (srp_valid),
    .srp_data    (srp_data),
    .srp_credit  (srp_credit),
    .bank_valid  (reply_valid),
    .bank_data   (reply_data),
    .bank_credit (reply_credit)
  );

  // ---------------------------------------------------------------- spine
  logic [BANKS-1:0]                 bank_req_valid;
  logic [BANKS-1:0][REQ_W-1:0]      bank_req_data;
  logic [BANKS-1:0]                 bank_req_credit;
  logic [BANKS-1:0]                 bank_rsp_valid;
  logic [BANKS-1:0][BANK_RSP_W-1:0] bank_rsp_data;
  logic [BANKS-1:0]                 bank_rsp_credit;
  logic [BANKS-1:0]                 bank_snp_valid;
  logic [BANKS-1:0][BANK_SNP_W-1:0] bank_snp_data;
  logic [BANKS-1:0]                 bank_snp_credit;
  logic [BANKS-1:0]                 bank_srp_valid;
  logic [BANKS-1:0][BANK_SRP_W-1:0] bank_srp_data;
  logic [BANKS-1:0]                 bank_srp_credit;
  logic [BANKS-1:0]                 bank_bist_busy;
  logic [BANKS-1:0]                 bank_bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_spine
    lsf_spine u_spine (
      .clk             (core_clk),
      .rst_n           (row_rst_n[b / 2]),
      .req_valid_in    (route_valid[b]),
      .req_data_in     (route_data[b]),
      .req_credit_out  (route_credit[b]),
      .rsp_valid_out   (merge_valid[b]),
      .rsp_data_out    (merge_data[b]),
      .rsp_credit_in   (merge_credit[b]),
      .snp_valid_out   (fanout_valid[b]),
      .snp_data_out    (fanout_data[b]),
      .snp_credit_in   (fanout_credit[b]),
      .srp_valid_in    (reply_valid[b]),
      .srp_data_in     (reply_data[b]),
      .srp_credit_out  (reply_credit[b]),
      .bist_busy_out   (bist_busy[b]),
      .bist_fail_out   (bist_fail[b]),
      .bank_req_valid  (bank_req_valid[b]),
      .bank_req_data   (bank_req_data[b]),
      .bank_req_credit (bank_req_credit[b]),
      .bank_rsp_valid  (bank_rsp_valid[b]),
      .bank_rsp_data   (bank_rsp_data[b]),
      .bank_rsp_credit (bank_rsp_credit[b]),
      .bank_snp_valid  (bank_snp_valid[b]),
      .bank_snp_data   (bank_snp_data[b]),
      .bank_snp_credit (bank_snp_credit[b]),
      .bank_srp_valid  (bank_srp_valid[b]),
      .bank_srp_data   (bank_srp_data[b]),
      .bank_srp_credit (bank_srp_credit[b]),
      .bank_bist_busy  (bank_bist_busy[b]),
      .bank_bist_fail  (bank_bist_fail[b])
    );
  end

  // ---------------------------------------------------------------- banks
  // Bank b sits in row b / 2, west for even b and east for odd b.

  lsf_bank u_bank0 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (bank_req_valid[0]),
    .req_data   (bank_req_data[0]),
    .req_credit (bank_req_credit[0]),
    .rsp_valid  (bank_rsp_valid[0]),
    .rsp_data   (bank_rsp_data[0]),
    .rsp_credit (bank_rsp_credit[0]),
    .snp_valid  (bank_snp_valid[0]),
    .snp_data   (bank_snp_data[0]),
    .snp_credit (bank_snp_credit[0]),
    .srp_valid  (bank_srp_valid[0]),
    .srp_data   (bank_srp_data[0]),
    .srp_credit (bank_srp_credit[0]),
    .bist_busy  (bank_bist_busy[0]),
    .bist_fail  (bank_bist_fail[0])
  );

  lsf_bank u_bank1 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (bank_req_valid[1]),
    .req_data   (bank_req_data[1]),
    .req_credit (bank_req_credit[1]),
    .rsp_valid  (bank_rsp_valid[1]),
    .rsp_data   (bank_rsp_data[1]),
    .rsp_credit (bank_rsp_credit[1]),
    .snp_valid  (bank_snp_valid[1]),
    .snp_data   (bank_snp_data[1]),
    .snp_credit (bank_snp_credit[1]),
    .srp_valid  (bank_srp_valid[1]),
    .srp_data   (bank_srp_data[1]),
    .srp_credit (bank_srp_credit[1]),
    .bist_busy  (bank_bist_busy[1]),
    .bist_fail  (bank_bist_fail[1])
  );

  lsf_bank u_bank2 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (bank_req_valid[2]),
    .req_data   (bank_req_data[2]),
    .req_credit (bank_req_credit[2]),
    .rsp_valid  (bank_rsp_valid[2]),
    .rsp_data   (bank_rsp_data[2]),
    .rsp_credit (bank_rsp_credit[2]),
    .snp_valid  (bank_snp_valid[2]),
    .snp_data   (bank_snp_data[2]),
    .snp_credit (bank_snp_credit[2]),
    .srp_valid  (bank_srp_valid[2]),
    .srp_data   (bank_srp_data[2]),
    .srp_credit (bank_srp_credit[2]),
    .bist_busy  (bank_bist_busy[2]),
    .bist_fail  (bank_bist_fail[2])
  );

  lsf_bank u_bank3 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (bank_req_valid[3]),
    .req_data   (bank_req_data[3]),
    .req_credit (bank_req_credit[3]),
    .rsp_valid  (bank_rsp_valid[3]),
    .rsp_data   (bank_rsp_data[3]),
    .rsp_credit (bank_rsp_credit[3]),
    .snp_valid  (bank_snp_valid[3]),
    .snp_data   (bank_snp_data[3]),
    .snp_credit (bank_snp_credit[3]),
    .srp_valid  (bank_srp_valid[3]),
    .srp_data   (bank_srp_data[3]),
    .srp_credit (bank_srp_credit[3]),
    .bist_busy  (bank_bist_busy[3]),
    .bist_fail  (bank_bist_fail[3])
  );

  lsf_bank u_bank4 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .req_valid  (bank_req_valid[4]),
    .req_data   (bank_req_data[4]),
    .req_credit (bank_req_credit[4]),
    .rsp_valid  (bank_rsp_valid[4]),
    .rsp_data   (bank_rsp_data[4]),
    .rsp_credit (bank_rsp_credit[4]),
    .snp_valid  (bank_snp_valid[4]),
    .snp_data   (bank_snp_data[4]),
    .snp_credit (bank_snp_credit[4]),
    .srp_valid  (bank_srp_valid[4]),
    .srp_data   (bank_srp_data[4]),
    .srp_credit (bank_srp_credit[4]),
    .bist_busy  (bank_bist_busy[4]),
    .bist_fail  (bank_bist_fail[4])
  );

  lsf_bank u_bank5 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .req_valid  (bank_req_valid[5]),
    .req_data   (bank_req_data[5]),
    .req_credit (bank_req_credit[5]),
    .rsp_valid  (bank_rsp_valid[5]),
    .rsp_data   (bank_rsp_data[5]),
    .rsp_credit (bank_rsp_credit[5]),
    .snp_valid  (bank_snp_valid[5]),
    .snp_data   (bank_snp_data[5]),
    .snp_credit (bank_snp_credit[5]),
    .srp_valid  (bank_srp_valid[5]),
    .srp_data   (bank_srp_data[5]),
    .srp_credit (bank_srp_credit[5]),
    .bist_busy  (bank_bist_busy[5]),
    .bist_fail  (bank_bist_fail[5])
  );

  lsf_bank u_bank6 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .req_valid  (bank_req_valid[6]),
    .req_data   (bank_req_data[6]),
    .req_credit (bank_req_credit[6]),
    .rsp_valid  (bank_rsp_valid[6]),
    .rsp_data   (bank_rsp_data[6]),
    .rsp_credit (bank_rsp_credit[6]),
    .snp_valid  (bank_snp_valid[6]),
    .snp_data   (bank_snp_data[6]),
    .snp_credit (bank_snp_credit[6]),
    .srp_valid  (bank_srp_valid[6]),
    .srp_data   (bank_srp_data[6]),
    .srp_credit (bank_srp_credit[6]),
    .bist_busy  (bank_bist_busy[6]),
    .bist_fail  (bank_bist_fail[6])
  );

  lsf_bank u_bank7 (
    .clk        (core_clk),
    .rst_n      (row_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .req_valid  (bank_req_valid[7]),
    .req_data   (bank_req_data[7]),
    .req_credit (bank_req_credit[7]),
    .rsp_valid  (bank_rsp_valid[7]),
    .rsp_data   (bank_rsp_data[7]),
    .rsp_credit (bank_rsp_credit[7]),
    .snp_valid  (bank_snp_valid[7]),
    .snp_data   (bank_snp_data[7]),
    .snp_credit (bank_snp_credit[7]),
    .srp_valid  (bank_srp_valid[7]),
    .srp_data   (bank_srp_data[7]),
    .srp_credit (bank_srp_credit[7]),
    .bist_busy  (bank_bist_busy[7]),
    .bist_fail  (bank_bist_fail[7])
  );

  // ---------------------------------------------------------------- top scan chains
  // Chains 32 to 35 are stitched through the top's flops after synthesis.
  assign scan_out[35:32] = '0;

endmodule
