module qrs_empty_underlyings
  import qrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             mark,
  input  logic [UNDERLYING_BITS-1:0]       mark_underlying,
  input  logic                             clear,
  input  logic [BANKS*UNDERLYING_BITS-1:0] next_underlying,
  output logic [BANKS-1:0]                 blocked
);

  logic [UNDERLYINGS-1:0] empty;

  // A mark that comes with the clear is kept, as in the dispatch's own marks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= '0;
    end else begin
      for (int u = 0; u < UNDERLYINGS; u++) begin
        empty[u] <= (empty[u] && !clear) || (mark && mark_underlying == UNDERLYING_BITS'(u));
      end
    end
  end

  // one flag a bank, beside the offer that leaves the bank in the same cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] <= empty[next_underlying[UNDERLYING_BITS*b +: UNDERLYING_BITS]];
    end
  end

endmodule
