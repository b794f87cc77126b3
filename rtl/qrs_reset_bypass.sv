module qrs_reset_bypass (
  input  logic test_mode,
  input  logic rst_n_async,
  input  logic rst_n_synced,
  output logic rst_n_out
);

  logic test_mode_n;

  // The bypass is a fixed cell pair, so that synthesis cannot merge it into the logic behind it: with test_mode
  // held low, the raw reset then ends at the synchronizer's flops alone.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (test_mode_n),
    .B2 (rst_n_synced),
    .Y  (rst_n_out)
  );

endmodule
