module qrs_ingress_lane
  import qrs_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  input  logic    accepting,
  input  logic    pe_valid,
  output logic    pe_ready,
  input  update_t pe_data,
  input  logic    go,
  output logic    take,
  output logic    skid_load,
  output logic    lane_valid,
  output logic    skid_valid,
  output update_t lane_update,
  output update_t skid_update
);

  logic hold;
  logic lane_valid_next;
  logic skid_valid_next;
  logic lane_clk;
  logic skid_clk;

  // the skid entry is the older one and leaves first
  assign take = pe_valid && pe_ready;
  assign hold = skid_valid && lane_valid && !go;
  assign skid_load = lane_valid && (skid_valid ? go : !go);
  assign lane_valid_next = take || hold;
  assign skid_valid_next = skid_valid ? (lane_valid || !go) : (lane_valid && !go);

  // ready is registered, so it drops as soon as both entries may be full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
      pe_ready <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      skid_valid <= skid_valid_next;
      pe_ready <= accepting && !(lane_valid_next && skid_valid_next);
    end
  end

  // lane register
  qrs_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_update <= pe_data;
  end

  // skid register
  qrs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_update <= lane_update;
  end

endmodule
