module qrs_dispatch_bucket_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_quote,
  input  logic [6:0]  access_word,
  input  logic        access_half,
  input  logic [15:0] tick,
  input  logic [15:0] depth,
  input  logic        init_write,
  input  logic [6:0]  init_word,
  input  logic        take,
  output logic        quote_ready
);

  localparam int HALVES = 2;

  // read stage
  logic        read_valid;
  logic        read_quote;
  logic [6:0]  read_word;
  logic        read_half;
  logic [63:0] read_data;

  // refill stage
  logic        refill_valid;
  logic        refill_quote;
  logic [6:0]  refill_word;
  logic        refill_half;
  logic [15:0] refill_tick;
  logic [15:0] refill_tokens [HALVES];
  logic [15:0] refill_elapsed [HALVES];
  logic [15:0] refill_depth;
  logic [16:0] refill_sum [HALVES];
  logic        refill_full [HALVES];
  logic        match_recent;
  logic        match_second;
  logic        match_third;
  logic        match_fourth;
  logic [15:0] source_tick;
  logic [15:0] gap;
  logic        refill_recent;
  logic        refill_second;
  logic        refill_far;
  logic [15:0] refill_far_tokens [HALVES];
  logic [2:0]  refill_gap;
  logic [15:0] refill_gap_less;
  logic [16:0] refill_limit;
  logic [15:0] refill_depth_less;
  logic [15:0] early_tokens [HALVES];
  logic        early_full [HALVES];
  logic [15:0] early_raised [HALVES];

  // decision stage
  logic        decide_valid;
  logic        decide_quote;
  logic [6:0]  decide_word;
  logic        decide_half;
  logic [15:0] decide_tick;
  logic [15:0] decide_stored [HALVES];
  logic        decide_recent;
  logic        decide_early;
  logic [15:0] decide_early_kept [HALVES];
  logic [15:0] decide_early_spent [HALVES];
  logic        decide_early_nonzero [HALVES];
  logic        decide_step;
  logic [15:0] decide_limit;
  logic        decide_limit_negative;
  logic [15:0] decide_depth;
  logic [15:0] decide_depth_less;
  logic        decide_depth_nonzero;
  logic        recent_full [HALVES];
  logic [15:0] recent_raised [HALVES];
  logic [15:0] recent_lowered [HALVES];
  logic [15:0] kept [HALVES];
  logic [15:0] spent [HALVES];
  logic        nonzero [HALVES];
  logic [15:0] result [HALVES];
  logic        take_half [HALVES];

  // Results not yet visible to a read. The first entry is also the write-back register.
  logic        history_valid [2];
  logic [6:0]  history_word [2];
  logic [15:0] history_tick [2];
  logic [15:0] history_tokens [2][HALVES];

  // register file port
  logic        write_enable;
  logic [6:0]  write_word;
  logic [63:0] write_data;

  qrs_regfile_128x64 u_buckets (
    .clk   (clk),
    .ren   (access_valid),
    .raddr (access_word),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr (write_word),
    .wdata (write_data),
    .wmask ({64{1'b1}})
  );

  // read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_quote <= access_quote;
    read_word <= access_word;
    read_half <= access_half;
  end

  // elapsed ticks, right after the register file so only a subtractor follows its output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= read_valid;
    end
  end

  // Older accesses to the same word that the read missed, compared a stage ahead of their use.
  // The write-back is registered, so the four accesses ahead of a read are still unwritten.
  assign match_recent = refill_valid && (refill_word == read_word);
  assign match_second = decide_valid && (decide_word == read_word);
  assign match_third = history_valid[0] && (history_word[0] == read_word);
  assign match_fourth = history_valid[1] && (history_word[1] == read_word);

  always_comb begin
    source_tick = tick;
    if (match_recent) begin
      source_tick = refill_tick;
    end else if (match_second) begin
      source_tick = decide_tick;
    end else if (match_third) begin
      source_tick = history_tick[0];
    end else if (match_fourth) begin
      source_tick = history_tick[1];
    end
  end

  assign gap = tick - source_tick;

  always_ff @(posedge clk) begin
    refill_quote <= read_quote;
    refill_word <= read_word;
    refill_half <= read_half;
    refill_tick <= tick;
    refill_depth <= depth;
    refill_recent <= match_recent;
    refill_second <= !match_recent && match_second;
    refill_far <= !match_recent && !match_second && (match_third || match_fourth);
    refill_gap <= gap[2:0];
    refill_gap_less <= {13'd0, gap[2:0]} - 16'd1;
    refill_depth_less <= depth - 16'd1;
    refill_limit <= {1'b0, depth} - {14'd0, gap[2:0]};
    for (int h = 0; h < HALVES; h++) begin
      refill_tokens[h] <= read_data[32*h+16 +: 16];
      refill_elapsed[h] <= tick - read_data[32*h +: 16];
      refill_far_tokens[h] <= match_third ? history_tokens[0][h] : history_tokens[1][h];
    end
  end

  // refill from the stored word
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      refill_sum[h] = {1'b0, refill_tokens[h]} + {1'b0, refill_elapsed[h]};
      refill_full[h] = refill_sum[h] >= {1'b0, refill_depth};
    end
  end

  // A result two to four accesses old is refilled here, a cycle early. Only the result of the
  // access just ahead is refilled in the decision cycle, which keeps that loop short.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      early_tokens[h] = refill_second ? history_tokens[0][h] : refill_far_tokens[h];
      early_full[h] = refill_limit[16] || (early_tokens[h] >= refill_limit[15:0]);
      early_raised[h] = early_tokens[h] + {13'd0, refill_gap};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_quote <= refill_quote;
    decide_word <= refill_word;
    decide_half <= refill_half;
    decide_tick <= refill_tick;
    for (int h = 0; h < HALVES; h++) begin
      decide_stored[h] <= refill_full[h] ? refill_depth : refill_sum[h][15:0];
    end
    decide_recent <= refill_recent;
    decide_early <= refill_second || refill_far;
    for (int h = 0; h < HALVES; h++) begin
      decide_early_kept[h] <= early_full[h] ? refill_depth : early_raised[h];
      decide_early_spent[h] <= early_full[h] ? refill_depth_less : early_tokens[h] + refill_gap_less;
      decide_early_nonzero[h] <= (refill_depth != 16'd0) && ((early_tokens[h] != 16'd0) || (refill_gap != 3'd0));
    end
    decide_step <= refill_gap[0];
    decide_limit <= refill_limit[15:0];
    decide_limit_negative <= refill_limit[16];
    decide_depth <= refill_depth;
    decide_depth_less <= refill_depth_less;
    decide_depth_nonzero <= (refill_depth != 16'd0);
  end

  // decision
  // A forwarded count is refilled only by the ticks since its own access, at most four, and
  // at most one from the access just ahead. The results for taking and not taking a token are
  // built before the take is known.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      recent_full[h] = decide_limit_negative || (history_tokens[0][h] >= decide_limit);
      recent_raised[h] = history_tokens[0][h] + 16'd1;
      recent_lowered[h] = history_tokens[0][h] - 16'd1;
      if (decide_recent) begin
        kept[h] = recent_full[h] ? decide_depth : (decide_step ? recent_raised[h] : history_tokens[0][h]);
        spent[h] = recent_full[h] ? decide_depth_less : (decide_step ? history_tokens[0][h] : recent_lowered[h]);
        nonzero[h] = decide_depth_nonzero && ((history_tokens[0][h] != 16'd0) || decide_step);
      end else if (decide_early) begin
        kept[h] = decide_early_kept[h];
        spent[h] = decide_early_spent[h];
        nonzero[h] = decide_early_nonzero[h];
      end else begin
        kept[h] = decide_stored[h];
        spent[h] = decide_stored[h] - 16'd1;
        nonzero[h] = (decide_stored[h] != 16'd0);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      take_half[h] = take && decide_quote && (decide_half == h[0]);
      result[h] = take_half[h] ? spent[h] : kept[h];
    end
  end

  assign quote_ready = decide_valid && decide_quote && nonzero[decide_half];

  // write back from the result register, or fill during initialization
  assign write_enable = history_valid[0] || init_write;
  assign write_word = init_write ? init_word : history_word[0];
  assign write_data = init_write ? {depth, tick, depth, tick} : {history_tokens[0][1], history_tick[0], history_tokens[0][0], history_tick[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= decide_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    history_word[0] <= decide_word;
    history_tick[0] <= decide_tick;
    history_tokens[0] <= result;
    history_word[1] <= history_word[0];
    history_tick[1] <= history_tick[0];
    history_tokens[1] <= history_tokens[0];
  end

  // invariants
  no_take_from_empty : assert property (@(posedge clk) disable iff (!rst_n)
    (decide_valid && take && decide_quote) |-> nonzero[decide_half]);
  forward_gap_short : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> (gap < 16'd5));
  recent_gap_short : assert property (@(posedge clk) disable iff (!rst_n)
    (decide_valid && decide_recent) |-> (decide_tick - history_tick[0] < 16'd2));
  init_without_access : assert property (@(posedge clk) disable iff (!rst_n)
    init_write |-> !(history_valid[0] || access_valid));

endmodule
