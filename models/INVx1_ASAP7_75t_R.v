// Behavioural model of the kit's inverter for the project's own simulations, written from its function.
module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
