module qrs_dispatch_credit
  import qrs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit,
  input  logic       choose,
  input  logic       spend,
  input  logic       release_reservation,
  output logic       available,
  output logic [4:0] held,
  output logic       error
);

  localparam logic [4:0] DEPTH = 5'(OE_CREDITS);

  logic       credit_in;
  logic [4:0] free;
  logic       accept;
  logic [4:0] free_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= credit;
    end
  end

  // a credit above the encoder's depth is dropped
  assign accept = credit_in && !((held == DEPTH) && !spend);
  assign error = credit_in && !accept;

  // held counts the credits, free the credits not reserved by a chosen offer in flight
  assign free_kept = free + {4'd0, accept} + {4'd0, release_reservation};
  assign available = (free != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= DEPTH;
      free <= DEPTH;
    end else begin
      held <= held - {4'd0, spend} + {4'd0, accept};
      free <= choose ? free_kept - 5'd1 : free_kept;
    end
  end

  never_negative : assert property (@(posedge clk) disable iff (!rst_n)
    choose |-> available);
  free_within_held : assert property (@(posedge clk) disable iff (!rst_n)
    (free <= held) && (held <= DEPTH));

endmodule
