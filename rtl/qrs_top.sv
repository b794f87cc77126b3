module qrs_top
  import qrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   pe0_valid,
  output logic                   pe0_ready,
  input  logic [UPDATE_BITS-1:0] pe0_data,
  input  logic                   pe1_valid,
  output logic                   pe1_ready,
  input  logic [UPDATE_BITS-1:0] pe1_data,

  output logic                   oe_valid,
  output logic [OE_BITS-1:0]     oe_data,
  input  logic                   oe_credit,

  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DISPATCH_CHAIN = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN = DISPATCH_CHAIN + DISPATCH_CHAINS;

  logic core_rst_n;
  logic host_rst_n;
  logic [BANKS:0] init_done;
  logic [31:0] dropped_count;

  logic [BANKS-1:0] upd_valid;
  logic [BANKS*LOCAL_SLICE_BITS-1:0] upd_slice;
  logic [BANKS*INDEX_BITS-1:0] upd_index;
  logic [BANKS*QUOTE_BITS-1:0] upd_quote;
  logic [SLICES-1:0] upd_credit;

  logic [BANKS-1:0] off_valid;
  logic [BANKS*LOCAL_SLICE_BITS-1:0] off_slice;
  logic [BANKS*INDEX_BITS-1:0] off_index;
  logic [BANKS*LEVEL_BITS-1:0] off_level;
  logic [BANKS*SESSION_BITS-1:0] off_session;
  logic [BANKS*UNDERLYING_BITS-1:0] off_underlying;
  logic [BANKS*QUOTE_BITS-1:0] off_quote;
  logic [BANKS-1:0] vrd_valid;
  logic [BANKS*2-1:0] vrd_kind;
  logic [BANKS-1:0] vrd_release;
  logic [BANKS-1:0] off_blocked;
  logic [BANKS*UNDERLYING_BITS-1:0] off_next_underlying;
  logic vrd_empty;
  logic [UNDERLYING_BITS-1:0] vrd_empty_underlying;
  logic vrd_empty_clear;

  logic cb_we;
  logic [LOCAL_SLICE_BITS-1:0] cb_slice;
  logic [INDEX_BITS-1:0] cb_index;
  logic [7:0] cb_addr;
  logic [31:0] cb_wdata;
  logic [BANKS-1:0] bank_cb_req;
  logic [BANKS-1:0] bank_cb_ack;
  logic [BANKS*32-1:0] bank_cb_rdata;
  logic dispatch_cb_req;
  logic dispatch_cb_ack;
  logic [31:0] dispatch_cb_rdata;

  logic qt_valid;
  logic [OE_BITS-1:0] qt_data;
  logic credit;

  // reset synchronizers
  qrs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  qrs_reset_sync u_host_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (host_rst_n)
  );

  // west region
  qrs_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pe0_valid     (pe0_valid),
    .pe0_ready     (pe0_ready),
    .pe0_data      (pe0_data),
    .pe1_valid     (pe1_valid),
    .pe1_ready     (pe1_ready),
    .pe1_data      (pe1_data),
    .init_done     (init_done),
    .upd_valid     (upd_valid),
    .upd_slice     (upd_slice),
    .upd_index     (upd_index),
    .upd_quote     (upd_quote),
    .upd_credit    (upd_credit),
    .dropped_count (dropped_count)
  );

  // north region
  qrs_cfg_port u_cfg_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (host_rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .init_done         (init_done),
    .dropped_count     (dropped_count),
    .cb_we             (cb_we),
    .cb_slice          (cb_slice),
    .cb_index          (cb_index),
    .cb_addr           (cb_addr),
    .cb_wdata          (cb_wdata),
    .bank_cb_req       (bank_cb_req),
    .bank_cb_ack       (bank_cb_ack),
    .bank_cb_rdata     (bank_cb_rdata),
    .dispatch_cb_req   (dispatch_cb_req),
    .dispatch_cb_ack   (dispatch_cb_ack),
    .dispatch_cb_rdata (dispatch_cb_rdata)
  );

  // east region
  qrs_egress u_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .qt_valid  (qt_valid),
    .qt_data   (qt_data),
    .credit    (credit),
    .oe_valid  (oe_valid),
    .oe_data   (oe_data),
    .oe_credit (oe_credit)
  );

  // bank partitions
  qrs_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .init_done      (init_done[0]),
    .phase          (2'((0 * SLICES_PER_BANK) % 4)),
    .upd_valid      (upd_valid[0]),
    .upd_slice      (upd_slice[0*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .upd_index      (upd_index[0*INDEX_BITS +: INDEX_BITS]),
    .upd_quote      (upd_quote[0*QUOTE_BITS +: QUOTE_BITS]),
    .upd_credit     (upd_credit[0*SLICES_PER_BANK +: SLICES_PER_BANK]),
    .off_valid      (off_valid[0]),
    .off_slice      (off_slice[0*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .off_index      (off_index[0*INDEX_BITS +: INDEX_BITS]),
    .off_level      (off_level[0*LEVEL_BITS +: LEVEL_BITS]),
    .off_session    (off_session[0*SESSION_BITS +: SESSION_BITS]),
    .off_underlying (off_underlying[0*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .off_quote      (off_quote[0*QUOTE_BITS +: QUOTE_BITS]),
    .off_next_underlying (off_next_underlying[0*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .vrd_valid      (vrd_valid[0]),
    .vrd_kind       (vrd_kind[0*2 +: 2]),
    .vrd_release    (vrd_release[0]),
    .cb_req         (bank_cb_req[0]),
    .cb_we          (cb_we),
    .cb_slice       (cb_slice),
    .cb_index       (cb_index),
    .cb_wdata       (cb_wdata),
    .cb_ack         (bank_cb_ack[0]),
    .cb_rdata       (bank_cb_rdata[0*32 +: 32])
  );

  qrs_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .init_done      (init_done[1]),
    .phase          (2'((1 * SLICES_PER_BANK) % 4)),
    .upd_valid      (upd_valid[1]),
    .upd_slice      (upd_slice[1*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .upd_index      (upd_index[1*INDEX_BITS +: INDEX_BITS]),
    .upd_quote      (upd_quote[1*QUOTE_BITS +: QUOTE_BITS]),
    .upd_credit     (upd_credit[1*SLICES_PER_BANK +: SLICES_PER_BANK]),
    .off_valid      (off_valid[1]),
    .off_slice      (off_slice[1*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .off_index      (off_index[1*INDEX_BITS +: INDEX_BITS]),
    .off_level      (off_level[1*LEVEL_BITS +: LEVEL_BITS]),
    .off_session    (off_session[1*SESSION_BITS +: SESSION_BITS]),
    .off_underlying (off_underlying[1*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .off_quote      (off_quote[1*QUOTE_BITS +: QUOTE_BITS]),
    .off_next_underlying (off_next_underlying[1*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .vrd_valid      (vrd_valid[1]),
    .vrd_kind       (vrd_kind[1*2 +: 2]),
    .vrd_release    (vrd_release[1]),
    .cb_req         (bank_cb_req[1]),
    .cb_we          (cb_we),
    .cb_slice       (cb_slice),
    .cb_index       (cb_index),
    .cb_wdata       (cb_wdata),
    .cb_ack         (bank_cb_ack[1]),
    .cb_rdata       (bank_cb_rdata[1*32 +: 32])
  );

  qrs_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .init_done      (init_done[2]),
    .phase          (2'((2 * SLICES_PER_BANK) % 4)),
    .upd_valid      (upd_valid[2]),
    .upd_slice      (upd_slice[2*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .upd_index      (upd_index[2*INDEX_BITS +: INDEX_BITS]),
    .upd_quote      (upd_quote[2*QUOTE_BITS +: QUOTE_BITS]),
    .upd_credit     (upd_credit[2*SLICES_PER_BANK +: SLICES_PER_BANK]),
    .off_valid      (off_valid[2]),
    .off_slice      (off_slice[2*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .off_index      (off_index[2*INDEX_BITS +: INDEX_BITS]),
    .off_level      (off_level[2*LEVEL_BITS +: LEVEL_BITS]),
    .off_session    (off_session[2*SESSION_BITS +: SESSION_BITS]),
    .off_underlying (off_underlying[2*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .off_quote      (off_quote[2*QUOTE_BITS +: QUOTE_BITS]),
    .off_next_underlying (off_next_underlying[2*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .vrd_valid      (vrd_valid[2]),
    .vrd_kind       (vrd_kind[2*2 +: 2]),
    .vrd_release    (vrd_release[2]),
    .cb_req         (bank_cb_req[2]),
    .cb_we          (cb_we),
    .cb_slice       (cb_slice),
    .cb_index       (cb_index),
    .cb_wdata       (cb_wdata),
    .cb_ack         (bank_cb_ack[2]),
    .cb_rdata       (bank_cb_rdata[2*32 +: 32])
  );

  qrs_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .init_done      (init_done[3]),
    .phase          (2'((3 * SLICES_PER_BANK) % 4)),
    .upd_valid      (upd_valid[3]),
    .upd_slice      (upd_slice[3*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .upd_index      (upd_index[3*INDEX_BITS +: INDEX_BITS]),
    .upd_quote      (upd_quote[3*QUOTE_BITS +: QUOTE_BITS]),
    .upd_credit     (upd_credit[3*SLICES_PER_BANK +: SLICES_PER_BANK]),
    .off_valid      (off_valid[3]),
    .off_slice      (off_slice[3*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS]),
    .off_index      (off_index[3*INDEX_BITS +: INDEX_BITS]),
    .off_level      (off_level[3*LEVEL_BITS +: LEVEL_BITS]),
    .off_session    (off_session[3*SESSION_BITS +: SESSION_BITS]),
    .off_underlying (off_underlying[3*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .off_quote      (off_quote[3*QUOTE_BITS +: QUOTE_BITS]),
    .off_next_underlying (off_next_underlying[3*UNDERLYING_BITS +: UNDERLYING_BITS]),
    .vrd_valid      (vrd_valid[3]),
    .vrd_kind       (vrd_kind[3*2 +: 2]),
    .vrd_release    (vrd_release[3]),
    .cb_req         (bank_cb_req[3]),
    .cb_we          (cb_we),
    .cb_slice       (cb_slice),
    .cb_index       (cb_index),
    .cb_wdata       (cb_wdata),
    .cb_ack         (bank_cb_ack[3]),
    .cb_rdata       (bank_cb_rdata[3*32 +: 32])
  );

  // underlyings found empty, looked up for the offers on their way to the dispatch
  qrs_empty_underlyings u_empty (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mark            (vrd_empty),
    .mark_underlying (vrd_empty_underlying),
    .clear           (vrd_empty_clear),
    .next_underlying (off_next_underlying),
    .blocked         (off_blocked)
  );

  // dispatch partition
  qrs_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[DISPATCH_CHAIN +: DISPATCH_CHAINS]),
    .scan_out       (scan_out[DISPATCH_CHAIN +: DISPATCH_CHAINS]),
    .init_done      (init_done[BANKS]),
    .off_valid      (off_valid),
    .off_slice      (off_slice),
    .off_index      (off_index),
    .off_level      (off_level),
    .off_session    (off_session),
    .off_underlying (off_underlying),
    .off_quote      (off_quote),
    .off_blocked    (off_blocked),
    .vrd_valid      (vrd_valid),
    .vrd_kind       (vrd_kind),
    .vrd_release    (vrd_release),
    .vrd_empty      (vrd_empty),
    .vrd_empty_underlying (vrd_empty_underlying),
    .vrd_empty_clear (vrd_empty_clear),
    .qt_valid       (qt_valid),
    .qt_data        (qt_data),
    .credit         (credit),
    .cb_req         (dispatch_cb_req),
    .cb_we          (cb_we),
    .cb_addr        (cb_addr),
    .cb_wdata       (cb_wdata),
    .cb_ack         (dispatch_cb_ack),
    .cb_rdata       (dispatch_cb_rdata)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAIN +: TOP_CLK_CHAINS + TOP_CFG_CHAINS] = '0;

endmodule
