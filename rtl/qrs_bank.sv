module qrs_bank
  import qrs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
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
  output logic [UNDERLYING_BITS-1:0] off_next_underlying,
  input  logic vrd_valid,
  input  logic [1:0] vrd_kind,
  input  logic vrd_release,
  input  logic cb_req,
  input  logic cb_we,
  input  logic [LOCAL_SLICE_BITS-1:0] cb_slice,
  input  logic [INDEX_BITS-1:0] cb_index,
  input  logic [31:0] cb_wdata,
  output logic cb_ack,
  output logic [31:0] cb_rdata
);

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // reset retiming
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input registers
  logic [1:0] phase_q;
  logic upd_valid_q;
  logic [LOCAL_SLICE_BITS-1:0] upd_slice_q;
  logic [INDEX_BITS-1:0] upd_index_q;
  logic [QUOTE_BITS-1:0] upd_quote_q;
  logic vrd_valid_q;
  logic [1:0] vrd_kind_q;
  logic vrd_release_q;
  logic cb_req_q;
  logic cb_we_q;
  logic [LOCAL_SLICE_BITS-1:0] cb_slice_q;
  logic [INDEX_BITS-1:0] cb_index_q;
  logic [31:0] cb_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      upd_valid_q <= 1'b0;
      vrd_valid_q <= 1'b0;
      vrd_release_q <= 1'b0;
      cb_req_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      vrd_valid_q <= vrd_valid;
      vrd_release_q <= vrd_release;
      cb_req_q <= cb_req;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= phase;
    upd_slice_q <= upd_slice;
    upd_index_q <= upd_index;
    upd_quote_q <= upd_quote;
    vrd_kind_q <= vrd_kind;
    cb_we_q <= cb_we;
    cb_slice_q <= cb_slice;
    cb_index_q <= cb_index;
    cb_wdata_q <= cb_wdata;
  end

  // offer select: slice k offers when the slot phase is phase + k, so it is loaded one cycle earlier
  logic [1:0] offer_select;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      offer_select <= 2'd1 - phase_q;
    end else begin
      offer_select <= offer_select + 1'b1;
    end
  end

  // slices
  logic [SLICES_PER_BANK-1:0] slice_init_done;
  logic [SLICES_PER_BANK-1:0] slice_credit;
  logic [SLICES_PER_BANK-1:0] slice_ack;
  logic [31:0] slice_rdata [SLICES_PER_BANK];
  logic [SLICES_PER_BANK-1:0] slice_off_valid;
  logic [INDEX_BITS-1:0] slice_off_index [SLICES_PER_BANK];
  logic [LEVEL_BITS-1:0] slice_off_level [SLICES_PER_BANK];
  logic [SESSION_BITS-1:0] slice_off_session [SLICES_PER_BANK];
  logic [UNDERLYING_BITS-1:0] slice_off_underlying [SLICES_PER_BANK];
  quote_t slice_off_quote [SLICES_PER_BANK];
  logic [UNDERLYING_BITS-1:0] slice_next_underlying [SLICES_PER_BANK];

  for (genvar k = 0; k < SLICES_PER_BANK; k++) begin : gen_slice
    qrs_slice u_slice (
      .clk            (clk),
      .rst_n          (reset_n_q),
      .scan_en        (scan_en),
      .phase_offset   (phase_q + 2'(k)),
      .init_done      (slice_init_done[k]),
      .upd_valid      (upd_valid_q && upd_slice_q == LOCAL_SLICE_BITS'(k)),
      .upd_index      (upd_index_q),
      .upd_quote      (quote_t'(upd_quote_q)),
      .upd_credit     (slice_credit[k]),
      .vrd_valid      (vrd_valid_q),
      .vrd_kind       (vrd_kind_q),
      .vrd_release    (vrd_release_q),
      .cb_req         (cb_req_q && cb_slice_q == LOCAL_SLICE_BITS'(k)),
      .cb_we          (cb_we_q),
      .cb_index       (cb_index_q),
      .cb_wdata       (cb_wdata_q),
      .cb_ack         (slice_ack[k]),
      .cb_rdata       (slice_rdata[k]),
      .off_valid      (slice_off_valid[k]),
      .off_index      (slice_off_index[k]),
      .off_level      (slice_off_level[k]),
      .off_session    (slice_off_session[k]),
      .off_underlying (slice_off_underlying[k]),
      .off_quote      (slice_off_quote[k]),
      .next_underlying (slice_next_underlying[k])
    );
  end

  // output registers
  logic [31:0] ack_rdata;
  logic select_present;
  logic [LOCAL_SLICE_BITS-1:0] select_slice;

  always_comb begin
    ack_rdata = '0;
    for (int k = 0; k < SLICES_PER_BANK; k++) begin
      if (slice_ack[k]) begin
        ack_rdata = ack_rdata | slice_rdata[k];
      end
    end
  end

  // The slice after the one that offers now holds its offer in the next cycle. Its underlying leaves a cycle
  // ahead of the offer, so that the top can look it up among the underlyings found empty.
  always_ff @(posedge clk) begin
    off_next_underlying <= slice_next_underlying[2'(offer_select + 2'd1)];
  end

  assign select_present = int'(offer_select) < SLICES_PER_BANK;
  assign select_slice = LOCAL_SLICE_BITS'(offer_select);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      init_done <= 1'b0;
      upd_credit <= '0;
      off_valid <= 1'b0;
      cb_ack <= 1'b0;
    end else begin
      init_done <= &slice_init_done;
      upd_credit <= slice_credit;
      off_valid <= select_present && slice_off_valid[select_slice];
      cb_ack <= |slice_ack;
    end
  end

  always_ff @(posedge clk) begin
    off_slice <= select_slice;
    off_index <= slice_off_index[select_slice];
    off_level <= slice_off_level[select_slice];
    off_session <= slice_off_session[select_slice];
    off_underlying <= slice_off_underlying[select_slice];
    off_quote <= slice_off_quote[select_slice];
    cb_rdata <= ack_rdata;
  end

endmodule
