module qrs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // asserted at once, released two edges later; these two flops stay off the scan chains
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  qrs_reset_bypass u_bypass (
    .test_mode    (test_mode),
    .rst_n_async  (rst_n_async),
    .rst_n_synced (second_stage),
    .rst_n_out    (rst_n_sync)
  );

endmodule
