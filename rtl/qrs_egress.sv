module qrs_egress
  import qrs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               qt_valid,
  input  logic [OE_BITS-1:0] qt_data,
  output logic               credit,

  output logic               oe_valid,
  output logic [OE_BITS-1:0] oe_data,
  input  logic               oe_credit
);

  logic region_rst_n;
  logic quote_clk;

  always_ff @(posedge clk) begin
    region_rst_n <= rst_n;
  end

  // a credit returned during reset is dropped, since the dispatch restarts its count
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      oe_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      oe_valid <= qt_valid;
      credit <= oe_credit;
    end
  end

  qrs_clock_gate u_quote_gate (
    .clk         (clk),
    .enable      (qt_valid),
    .test_enable (scan_en),
    .gated_clk   (quote_clk)
  );

  always_ff @(posedge quote_clk) begin
    oe_data <= qt_data;
  end

endmodule
