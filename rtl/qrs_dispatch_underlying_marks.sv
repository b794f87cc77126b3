module qrs_dispatch_underlying_marks
  import qrs_pkg::*;
#(
  parameter int MARKS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             mark,
  input  logic [UNDERLYING_BITS-1:0]       mark_underlying,
  input  logic                             clear,
  input  logic [BANKS*UNDERLYING_BITS-1:0] lookup_underlying,
  output logic [BANKS-1:0]                 lookup_marked,
  output logic                             any_marked
);

  localparam int MARK_BITS = $clog2(MARKS);

  logic [MARKS-1:0]           valid;
  logic [UNDERLYING_BITS-1:0] underlying [MARKS];
  logic [MARKS-1:0]           present;
  logic [MARK_BITS-1:0]       replace;
  logic                       fresh;
  logic [MARKS-1:0]           write;

  // New marks take the entries in turn, free or not, so each one outlives the next MARKS-1 marks.
  always_comb begin
    for (int m = 0; m < MARKS; m++) begin
      present[m] = valid[m] && underlying[m] == mark_underlying;
    end
    fresh = mark && !(|present);
    write = fresh ? (MARKS'(1) << replace) : '0;
  end

  // A mark decided with the clear is kept, so it may last one tick too long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      replace <= '0;
    end else begin
      valid <= (clear ? '0 : valid) | write;
      if (fresh) begin
        replace <= replace + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MARKS; m++) begin
      if (write[m]) begin
        underlying[m] <= mark_underlying;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_marked[b] = 1'b0;
      for (int m = 0; m < MARKS; m++) begin
        lookup_marked[b] = lookup_marked[b] || (valid[m] && underlying[m] == lookup_underlying[UNDERLYING_BITS*b +: UNDERLYING_BITS]);
      end
    end
  end

  assign any_marked = |valid;

  one_entry_each : assert property (@(posedge clk) disable iff (!rst_n)
    mark |-> $onehot0(present));

endmodule
