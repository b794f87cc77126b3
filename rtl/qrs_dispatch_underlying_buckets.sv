module qrs_dispatch_underlying_buckets
  import qrs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       access_valid,
  input  logic [UNDERLYING_BITS-1:0] access_underlying,
  input  logic                       take,
  input  logic [15:0]                depth,
  input  logic [3:0]                 shift,
  output logic                       ready,
  output logic [1:0]                 sweep_due,
  output logic                       tick_advance,
  output logic                       init_done
);

  localparam int FILES = 2;

  logic [14:0] prescale;
  logic [14:0] prescale_mask;
  logic        advance;
  logic [15:0] tick;
  logic [6:0]  init_word;
  logic [6:0]  sweep_word [FILES];
  logic        quote_here [FILES];
  logic        sweep_here [FILES];
  logic [4:0]  sweep_idle [FILES];
  logic [4:0]  sweep_idle_next [FILES];
  logic        lane_ready [FILES];

  // tick every 2^shift cycles
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      prescale_mask[i] = (i < int'(shift));
    end
  end

  assign advance = &(prescale | ~prescale_mask);
  assign tick_advance = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else begin
      prescale <= prescale + 15'd1;
      if (advance) begin
        tick <= tick + 16'd1;
      end
    end
  end

  // fill every word after reset, both files at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_word <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // Underlying u sits in file u[0], word u[8:2], half u[1]. The quote access takes its file's read
  // port, and the sweep takes every read port that no quote uses in that cycle. Each access reads
  // and writes back a whole word, so it refreshes both buckets of the word.
  always_comb begin
    for (int f = 0; f < FILES; f++) begin
      quote_here[f] = access_valid && (access_underlying[0] == f[0]);
      sweep_here[f] = init_done && !quote_here[f];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FILES; f++) begin
        sweep_word[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FILES; f++) begin
        if (sweep_here[f]) begin
          sweep_word[f] <= sweep_word[f] + 7'd1;
        end
      end
    end
  end

  // Quotes to one file in every cycle would starve its sweep and let a stamp wrap. Once a file's
  // sweep has not advanced for 30 cycles, the arbiter passes over that file's offers, so the next
  // access to the file is the sweep's. The sweep then advances at least once in any 32 cycles,
  // and every bucket is refreshed within 128 x 32 = 4,096 cycles.
  always_comb begin
    for (int f = 0; f < FILES; f++) begin
      sweep_idle_next[f] = (!init_done || sweep_here[f]) ? 5'd0 : sweep_idle[f] + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FILES; f++) begin
        sweep_idle[f] <= '0;
        sweep_due[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < FILES; f++) begin
        sweep_idle[f] <= sweep_idle_next[f];
        sweep_due[f] <= (sweep_idle_next[f] == 5'd30);
      end
    end
  end

  for (genvar f = 0; f < FILES; f++) begin : g_lane
    qrs_dispatch_bucket_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .access_valid (quote_here[f] || sweep_here[f]),
      .access_quote (quote_here[f]),
      .access_word  (quote_here[f] ? access_underlying[8:2] : sweep_word[f]),
      .access_half  (access_underlying[1]),
      .tick         (tick),
      .depth        (depth),
      .init_write   (!init_done),
      .init_word    (init_word),
      .take         (take),
      .quote_ready  (lane_ready[f])
    );
  end

  assign ready = lane_ready[0] || lane_ready[1];

  no_access_before_init : assert property (@(posedge clk) disable iff (!rst_n)
    access_valid |-> init_done);
  sweep_within_32_file0 : assert property (@(posedge clk) disable iff (!rst_n)
    (sweep_idle[0] == 5'd31) |-> sweep_here[0]);
  sweep_within_32_file1 : assert property (@(posedge clk) disable iff (!rst_n)
    (sweep_idle[1] == 5'd31) |-> sweep_here[1]);

endmodule
