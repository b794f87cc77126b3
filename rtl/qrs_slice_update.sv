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
  output logic [1:0] wait_valid,
  output logic [2*INDEX_BITS-1:0] wait_index,
  output logic access_valid,
  output logic access_update,
  output logic access_write,
  output logic [INDEX_BITS-1:0] access_index,
  output quote_t access_quote,
  input  attr_t attr_data,
  input  quote_t sent_data,
  input  quote_t theoretical_data,
  output logic pending_valid,
  output logic [INDEX_BITS-1:0] pending_index,
  output logic [LEVEL_BITS-1:0] pending_level,
  output logic clear_request,
  output logic set_request,
  output logic [LEVELS-1:0] set_levels,
  output logic attr_write,
  output attr_t attr_write_data
);

  localparam int DELTA_BITS = FIELD_BITS + 2;
  localparam int FIELDS = QUOTE_BITS / FIELD_BITS;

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

  // The pick makes no offer of a series whose access waits, so the access is granted once its lock ends. The
  // pick compares against copies taken in its select turn, which keeps the queue's read mux out of its loop.
  logic head_wait_valid;
  logic [INDEX_BITS-1:0] head_wait_index;
  logic cfg_wait_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait_valid <= 1'b0;
      cfg_wait_valid <= 1'b0;
    end else begin
      head_wait_valid <= head_valid;
      cfg_wait_valid <= cfg_pending;
    end
  end

  always_ff @(posedge clk) begin
    head_wait_index <= head_index;
  end

  assign wait_valid = {cfg_wait_valid, head_wait_valid};
  assign wait_index = {cfg_index_q, head_wait_index};

  assign pop = update_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
    end else if (turn[1]) begin
      turn_valid <= cfg_grant || update_grant;
    end
  end

  qrs_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (cfg_grant || update_grant),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_update <= update_grant;
    turn_write <= cfg_grant && cfg_write_q;
    turn_index <= cfg_grant ? cfg_index_q : head_index;
    turn_quote <= cfg_grant ? quote_t'({32'd0, cfg_wdata_q}) : head_quote;
  end

  assign access_valid = turn_valid;
  assign access_update = turn_update;
  assign access_write = turn_write;
  assign access_index = turn_index;
  assign access_quote = turn_quote;

  // stage 2 (turn 3): attribute decisions, and both differences of every field
  attr_t written;
  quote_t scored_quote;
  logic [FIELD_BITS:0] forward [FIELDS];
  logic [FIELD_BITS-1:0] backward [FIELDS];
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
  logic [FIELD_BITS-1:0] s2_forward [FIELDS];
  logic [FIELD_BITS-1:0] s2_backward [FIELDS];
  logic [FIELDS-1:0] s2_borrow;

  assign written = attr_t'(turn_quote[31:0]);

  // a configuration write scores the stored theoretical quote
  always_comb begin
    scored_quote = turn_write ? theoretical_data : turn_quote;
    for (int f = 0; f < FIELDS; f++) begin
      forward[f] = {1'b0, scored_quote[f*FIELD_BITS +: FIELD_BITS]} - {1'b0, sent_data[f*FIELD_BITS +: FIELD_BITS]};
      backward[f] = sent_data[f*FIELD_BITS +: FIELD_BITS] - scored_quote[f*FIELD_BITS +: FIELD_BITS];
    end
  end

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
    s2_read <= !turn_update && !turn_write;
    s2_scored <= turn_update ? attr_data.enable : (turn_write && !attr_data.enable && written.enable);
    s2_dequeue <= turn_write && attr_data.enable && !written.enable;
    s2_attr_write <= turn_write || (turn_update && attr_data.enable);
    s2_in_structure <= attr_data.queued;
    s2_index <= turn_index;
    s2_old <= attr_data;
    s2_fields <= turn_write ? written : attr_data;
    for (int f = 0; f < FIELDS; f++) begin
      s2_forward[f] <= forward[f][FIELD_BITS-1:0];
      s2_backward[f] <= backward[f];
      s2_borrow[f] <= forward[f][FIELD_BITS];
    end
  end

  assign pending_valid = s2_valid;
  assign pending_index = s2_index;
  assign pending_level = s2_old.level;
  assign clear_request = s2_valid && s2_in_structure;

  // stage 3 (turn 0): absolute differences chosen by the borrow, and the price and size sums
  logic [FIELD_BITS-1:0] magnitude [FIELDS];
  logic [DELTA_BITS-1:0] s3_price;
  logic [DELTA_BITS-1:0] s3_size;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      magnitude[f] = s2_borrow[f] ? s2_backward[f] : s2_forward[f];
    end
  end

  // fields from the top: bid price, ask price, bid size, ask size
  always_ff @(posedge clk) begin
    if (turn[0]) begin
      s3_price <= DELTA_BITS'(magnitude[3]) + DELTA_BITS'(magnitude[2]);
      s3_size <= DELTA_BITS'(magnitude[1]) + DELTA_BITS'(magnitude[0]);
    end
  end

  // stage 4 (turn 1): weighted score
  logic [SCORE_BITS-1:0] s4_score;

  always_ff @(posedge clk) begin
    if (turn[1]) begin
      s4_score <= SCORE_BITS'(s3_price * s2_fields.price_weight) + SCORE_BITS'(s3_size * s2_fields.size_weight);
    end
  end

  // stage 5 (turn 2): level and reinsertion
  logic new_queued;
  logic [LEVEL_BITS-1:0] kept_level;
  logic [LEVEL_BITS-1:0] new_level;
  logic s5_queued;
  logic [LEVEL_BITS-1:0] s5_level;

  // score_level with the leading one found in log depth; the level is the exponent with the next bit appended
  logic [SCORE_BITS-1:0] score_above;
  logic [SCORE_BITS-1:0] score_leading;
  logic [LEVEL_BITS-1:0] score_exponent;
  logic score_half;
  logic [LEVEL_BITS-1:0] scored_level;
  logic [LEVELS-1:0] scored_levels;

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

  // the same level as one bit a level, straight from the leading one, for the structure set
  always_comb begin
    scored_levels = '0;
    scored_levels[0] = score_leading[0];
    for (int e = 1; e < SCORE_BITS; e++) begin
      if (2 * e + 1 < LEVELS) begin
        scored_levels[2*e] = score_leading[e] && !s4_score[e-1];
        scored_levels[2*e+1] = score_leading[e] && s4_score[e-1];
      end else begin
        scored_levels[LEVELS-1] = scored_levels[LEVELS-1] || s4_score[e];
      end
    end
  end

  // an access that writes the word takes a series out of the back-off level, and a read leaves it there
  always_comb begin
    kept_level = s2_attr_write ? s2_old.scored_level : s2_old.level;
    new_level = s2_scored ? scored_level : kept_level;
    new_queued = s2_old.queued && !s2_dequeue;
    if (s2_scored) begin
      new_queued = |s4_score;
    end
  end

  assign set_request = s2_valid && new_queued;
  assign set_levels = s2_scored ? scored_levels : (LEVELS'(1) << kept_level);

  always_ff @(posedge clk) begin
    if (turn[2]) begin
      s5_queued <= new_queued;
      s5_level <= new_level;
    end
  end

  // stage 6 (turn 3): attribute write and acknowledge
  attr_t read_data;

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

  // a read shows the scored level in both level fields, also while the series waits at the back-off level
  always_comb begin
    read_data = s2_old;
    read_data.level = s2_old.scored_level;
  end

  always_ff @(posedge clk) begin
    if (turn[3] && s2_valid) begin
      cfg_rdata <= s2_read ? read_data : '0;
    end
  end

  difference_function: assert property (@(posedge clk) disable iff (!rst_n) (turn[3] && turn_valid && (turn_update || turn_write)) |-> ((forward[3][FIELD_BITS] ? {1'b0, backward[3]} : forward[3]) == absolute_difference(scored_quote.bid_price, sent_data.bid_price)));
  level_function: assert property (@(posedge clk) disable iff (!rst_n) (turn[2] && s2_valid && s2_scored) |-> ((scored_level == score_level(s4_score)) && (s4_score == '0 || scored_levels == (LEVELS'(1) << scored_level))));

  // A waiting configuration access is granted at the latest after the verdict of its series, which can be picked
  // in the turn before the access's first update turn. That bound of 23 cycles holds six update turns, so a sixth
  // update turn without the grant fails.

  logic cfg_waiting;

  assign cfg_waiting = turn[1] && enable && cfg_pending && !cfg_grant;

  config_bound: assert property (@(posedge clk) disable iff (!rst_n) !(cfg_waiting && $past(cfg_waiting, SLOT_CYCLES) && $past(cfg_waiting && $past(cfg_waiting, SLOT_CYCLES), 2 * SLOT_CYCLES) && $past($past(cfg_waiting && $past(cfg_waiting, SLOT_CYCLES), 2 * SLOT_CYCLES), 2 * SLOT_CYCLES)));

  // a disabled series is never queued, and only one access is in the holding register
  disabled_idle: assert property (@(posedge clk) disable iff (!rst_n) (turn[3] && turn_valid && !attr_data.enable) |-> !attr_data.queued);
  single_request: assert property (@(posedge clk) disable iff (!rst_n) cfg_request |-> !cfg_pending);

endmodule
