module qrs_slice_update
  import qrs_pkg::*;
#(
  parameter int LOCKS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLOT_CYCLES-1:0] turn,
  input  logic enable,
  input  logic head_valid,
  input  logic [INDEX_BITS-1:0] head_index,
  input  quote_t head_quote,
  output logic pop,
  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [INDEX_BITS-1:0] cfg_index,
  input  attr_t cfg_wdata,
  output logic cfg_ack,
  output attr_t cfg_rdata,
  input  logic [LOCKS-1:0] lock_valid,
  input  logic [LOCKS*INDEX_BITS-1:0] lock_index,
  output logic access_valid,
  output logic access_update,
  output logic access_write,
  output logic [INDEX_BITS-1:0] access_index,
  output quote_t access_quote,
  input  logic parked,
  input  attr_t attr_data,
  input  quote_t sent_data,
  input  quote_t theoretical_data,
  output logic pending_valid,
  output logic [INDEX_BITS-1:0] pending_index,
  output logic [LEVEL_BITS-1:0] pending_level,
  output logic clear_request,
  output logic set_request,
  output logic [LEVEL_BITS-1:0] set_level,
  output logic attr_write,
  output attr_t attr_write_data
);

  localparam int DELTA_BITS = FIELD_BITS + 2;

  // configuration holding register
  logic cfg_pending;
  logic cfg_clk;
  logic cfg_write_q;
  logic [INDEX_BITS-1:0] cfg_index_q;
  attr_t cfg_wdata_q;
  logic cfg_grant;
  logic update_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_request) begin
      cfg_pending <= 1'b1;
    end else if (cfg_grant) begin
      cfg_pending <= 1'b0;
    end
  end

  qrs_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_request),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_index_q <= cfg_index;
    cfg_wdata_q <= cfg_wdata;
  end

  // turn: a series in flight or in the pipeline is locked
  logic turn_valid;
  logic turn_clk;
  logic turn_update;
  logic turn_write;
  logic [INDEX_BITS-1:0] turn_index;
  quote_t turn_quote;
  logic cfg_locked;
  logic head_locked;

  always_comb begin
    cfg_locked = turn_valid && turn_index == cfg_index_q;
    head_locked = turn_valid && turn_index == head_index;
    for (int l = 0; l < LOCKS; l++) begin
      cfg_locked = cfg_locked || (lock_valid[l] && lock_index[l*INDEX_BITS +: INDEX_BITS] == cfg_index_q);
      head_locked = head_locked || (lock_valid[l] && lock_index[l*INDEX_BITS +: INDEX_BITS] == head_index);
    end
    cfg_grant = turn[1] && enable && cfg_pending && !cfg_locked;
    update_grant = turn[1] && enable && !cfg_grant && head_valid && !head_locked;
  end

  assign pop = update_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
    end else if (turn[1]) begin
      turn_valid <= cfg_grant || update_grant;
    end
  end

  // a configuration write replaces its data with the stored quote once stage 2 has taken the data
  logic stored_load;

  assign stored_load = turn[3] && turn_valid && turn_write;

  qrs_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (cfg_grant || update_grant || stored_load),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (turn[1]) begin
      turn_update <= update_grant;
      turn_write <= cfg_grant && cfg_write_q;
      turn_index <= cfg_grant ? cfg_index_q : head_index;
    end
    if (stored_load) begin
      turn_quote <= theoretical_data;
    end else if (cfg_grant) begin
      turn_quote <= quote_t'({32'd0, cfg_wdata_q});
    end else begin
      turn_quote <= head_quote;
    end
  end

  assign access_valid = turn_valid;
  assign access_update = turn_update;
  assign access_write = turn_write;
  assign access_index = turn_index;
  assign access_quote = turn_quote;

  // back-off search result of turn 2
  logic parked_q;

  always_ff @(posedge clk) begin
    if (turn[2]) begin
      parked_q <= parked;
    end
  end

  // stage 2 (turn 3): attribute decisions and the sent quote
  attr_t written;
  logic s2_read_next;
  logic stage_clk;
  logic s2_valid;
  logic s2_update;
  logic s2_read;
  logic s2_scored;
  logic s2_dequeue;
  logic s2_attr_write;
  logic s2_in_structure;
  logic [INDEX_BITS-1:0] s2_index;
  attr_t s2_old;
  attr_t s2_fields;
  quote_t s2_sent;

  // both differences share one carry network, and the sign of one picks the other
  function automatic logic [FIELD_BITS:0] magnitude(input logic [FIELD_BITS-1:0] a, input logic [FIELD_BITS-1:0] b);
    logic [FIELD_BITS:0] forward;
    logic [FIELD_BITS:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = {1'b0, b} - {1'b0, a};
    return forward[FIELD_BITS] ? backward : forward;
  endfunction

  assign written = attr_t'(turn_quote[31:0]);
  assign s2_read_next = !turn_update && !turn_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (turn[3]) begin
      s2_valid <= turn_valid;
    end
  end

  qrs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (turn[3] && turn_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_update <= turn_update;
    s2_read <= s2_read_next;
    s2_scored <= turn_update ? attr_data.enable : (turn_write && !attr_data.enable && written.enable);
    s2_dequeue <= access_write && attr_data.enable && !written.enable;
    s2_attr_write <= access_write || (turn_update && attr_data.enable);
    s2_in_structure <= attr_data.queued && !parked_q;
    s2_index <= turn_index;
    s2_old <= attr_data;
    s2_fields <= access_write ? written : attr_data;
    s2_sent <= sent_data;
  end

  assign pending_valid = s2_valid;
  assign pending_index = s2_index;
  assign pending_level = s2_old.level;
  assign clear_request = s2_valid && s2_in_structure;

  // stage 3 (turn 0): absolute deltas, against the quote kept in the turn register
  logic [FIELD_BITS:0] s3_bid_price;
  logic [FIELD_BITS:0] s3_ask_price;
  logic [FIELD_BITS:0] s3_bid_size;
  logic [FIELD_BITS:0] s3_ask_size;

  always_ff @(posedge clk) begin
    if (turn[0]) begin
      s3_bid_price <= magnitude(turn_quote.bid_price, s2_sent.bid_price);
      s3_ask_price <= magnitude(turn_quote.ask_price, s2_sent.ask_price);
      s3_bid_size <= magnitude(turn_quote.bid_size, s2_sent.bid_size);
      s3_ask_size <= magnitude(turn_quote.ask_size, s2_sent.ask_size);
    end
  end

  // stage 4 (turn 1): weighted score as one adder tree
  logic [SCORE_BITS-1:0] s4_score;

  always_ff @(posedge clk) begin
    if (turn[1]) begin
      s4_score <= SCORE_BITS'(s3_bid_price * s2_fields.price_weight) + SCORE_BITS'(s3_ask_price * s2_fields.price_weight) + SCORE_BITS'(s3_bid_size * s2_fields.size_weight) + SCORE_BITS'(s3_ask_size * s2_fields.size_weight);
    end
  end

  // stage 5 (turn 2): level and reinsertion
  logic new_queued;
  logic [LEVEL_BITS-1:0] new_level;
  logic s5_queued;
  logic [LEVEL_BITS-1:0] s5_level;

  // score_level with the leading one found in log depth; the level is the exponent with the next bit appended
  logic [SCORE_BITS-1:0] score_above;
  logic [SCORE_BITS-1:0] score_leading;
  logic [LEVEL_BITS-1:0] score_exponent;
  logic score_half;
  logic [LEVEL_BITS-1:0] scored_level;

  always_comb begin
    score_above = s4_score >> 1;
    for (int step = 1; step < SCORE_BITS; step = step * 2) begin
      score_above = score_above | (score_above >> step);
    end
    score_leading = s4_score & ~score_above;
    score_exponent = '0;
    for (int b = 0; b < SCORE_BITS; b++) begin
      if (score_leading[b]) begin
        score_exponent = score_exponent | LEVEL_BITS'(b);
      end
    end
    score_half = |(score_leading[SCORE_BITS-1:1] & s4_score[SCORE_BITS-2:0]);
    scored_level = score_exponent[LEVEL_BITS-1] ? '1 : {score_exponent[LEVEL_BITS-2:0], score_half};
  end

  always_comb begin
    new_level = s2_scored ? scored_level : s2_old.level;
    new_queued = s2_old.queued && !s2_dequeue;
    if (s2_scored) begin
      new_queued = |s4_score;
    end
  end

  assign set_request = s2_valid && new_queued;
  assign set_level = new_level;

  always_ff @(posedge clk) begin
    if (turn[2]) begin
      s5_queued <= new_queued;
      s5_level <= new_level;
    end
  end

  // stage 6 (turn 3): attribute write and acknowledge
  always_comb begin
    attr_write_data = s2_fields;
    attr_write_data.queued = s5_queued;
    attr_write_data.level = s5_level;
    attr_write_data.scored_level = s2_scored ? s5_level : s2_old.scored_level;
  end

  assign attr_write = s2_valid && s2_attr_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= turn[3] && s2_valid && !s2_update;
    end
  end

  always_ff @(posedge clk) begin
    if (turn[3] && s2_valid) begin
      cfg_rdata <= s2_read ? s2_old : '0;
    end
  end

  difference_function: assert property (@(posedge clk) disable iff (!rst_n) (turn[0] && s2_valid && !s2_read) |-> (magnitude(turn_quote.bid_price, s2_sent.bid_price) == absolute_difference(turn_quote.bid_price, s2_sent.bid_price)));
  score_function: assert property (@(posedge clk) disable iff (!rst_n) (turn[1] && s2_valid && !s2_read) |-> (SCORE_BITS'(s3_bid_price * s2_fields.price_weight) + SCORE_BITS'(s3_ask_price * s2_fields.price_weight) + SCORE_BITS'(s3_bid_size * s2_fields.size_weight) + SCORE_BITS'(s3_ask_size * s2_fields.size_weight)) == (SCORE_BITS'(DELTA_BITS'(s3_bid_price + s3_ask_price) * s2_fields.price_weight) + SCORE_BITS'(DELTA_BITS'(s3_bid_size + s3_ask_size) * s2_fields.size_weight)));
  level_function: assert property (@(posedge clk) disable iff (!rst_n) (turn[2] && s2_valid && s2_scored) |-> (scored_level == score_level(s4_score)));

  // a disabled series is never queued, and only one access is in the holding register
  disabled_idle: assert property (@(posedge clk) disable iff (!rst_n) (turn[3] && turn_valid && !attr_data.enable) |-> !attr_data.queued);
  single_request: assert property (@(posedge clk) disable iff (!rst_n) cfg_request |-> !cfg_pending);

endmodule
