module qrs_bank_context
  import qrs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase,
  output logic init_done,
  input  logic upd_valid,
  input  logic [LOCAL_SLICE_BITS-1:0] upd_slice,
  input  logic [INDEX_BITS-1:0] upd_index,
  input  logic [QUOTE_BITS-1:0] upd_quote,
  output logic [SLICES_PER_BANK-1:0] upd_credit,
  output logic off_valid,
  output logic [LOCAL_SLICE_BITS-1:0] off_slice,
  output logic [INDEX_BITS-1:0] off_index,
  output logic [LEVEL_BITS-1:0] off_level,
  output logic [SESSION_BITS-1:0] off_session,
  output logic [UNDERLYING_BITS-1:0] off_underlying,
  output logic [QUOTE_BITS-1:0] off_quote,
  input  logic [1:0] vrd_kind,
  output logic vrd_valid,
  input  logic request,
  input  logic request_we,
  input  logic [LOCAL_SLICE_BITS-1:0] request_slice,
  input  logic [INDEX_BITS-1:0] request_index,
  input  logic [31:0] request_wdata,
  output logic cb_ack,
  output logic [31:0] cb_rdata
);

  // a verdict of any kind for every valid offer, twelve cycles later
  logic [VERDICT_DELAY-1:0] offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      offered <= {offered[VERDICT_DELAY-2:0], off_valid};
    end
  end

  assign vrd_valid = offered[VERDICT_DELAY-1];

  // one access at a time, its fields held until the acknowledge
  logic busy;
  logic held_we;
  logic [LOCAL_SLICE_BITS-1:0] held_slice;
  logic [INDEX_BITS-1:0] held_index;
  logic [31:0] held_wdata;
  logic cb_req;
  logic cb_we;
  logic [LOCAL_SLICE_BITS-1:0] cb_slice;
  logic [INDEX_BITS-1:0] cb_index;
  logic [31:0] cb_wdata;

  assign cb_req = request && !busy;
  assign cb_we = busy ? held_we : request_we;
  assign cb_slice = busy ? held_slice : request_slice;
  assign cb_index = busy ? held_index : request_index;
  assign cb_wdata = busy ? held_wdata : request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (cb_req) begin
      busy <= 1'b1;
    end else if (cb_ack) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_req) begin
      held_we <= cb_we;
      held_slice <= cb_slice;
      held_index <= cb_index;
      held_wdata <= cb_wdata;
    end
  end

  qrs_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .phase          (phase),
    .init_done      (init_done),
    .upd_valid      (upd_valid),
    .upd_slice      (upd_slice),
    .upd_index      (upd_index),
    .upd_quote      (upd_quote),
    .upd_credit     (upd_credit),
    .off_valid      (off_valid),
    .off_slice      (off_slice),
    .off_index      (off_index),
    .off_level      (off_level),
    .off_session    (off_session),
    .off_underlying (off_underlying),
    .off_quote      (off_quote),
    .vrd_valid      (vrd_valid),
    .vrd_kind       (vrd_kind),
    .cb_req         (cb_req),
    .cb_we          (cb_we),
    .cb_slice       (cb_slice),
    .cb_index       (cb_index),
    .cb_wdata       (cb_wdata),
    .cb_ack         (cb_ack),
    .cb_rdata       (cb_rdata)
  );

endmodule
