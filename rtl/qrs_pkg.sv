package qrs_pkg;

  // sizing
  localparam int SLICES_PER_BANK = 4;
  localparam int BANKS = 4;
  localparam int SLICES = BANKS * SLICES_PER_BANK;
  localparam int BANK_BITS = 2;
  localparam int LOCAL_SLICE_BITS = $clog2(SLICES_PER_BANK);
  localparam int SLICE_BITS = BANK_BITS + LOCAL_SLICE_BITS;
  localparam int SERIES_PER_SLICE = 512;
  localparam int INDEX_BITS = 9;
  localparam int ID_BITS = SLICE_BITS + INDEX_BITS;
  localparam int SERIES = SLICES * SERIES_PER_SLICE;

  // update and quote fields
  localparam int FIELD_BITS = 16;
  localparam int UPDATE_BITS = 80;
  localparam int QUOTE_BITS = 64;
  localparam int LEVELS = 32;
  localparam int LEVEL_BITS = 5;
  localparam int SESSIONS = 8;
  localparam int SESSION_BITS = 3;
  localparam int UNDERLYINGS = 512;
  localparam int UNDERLYING_BITS = 9;
  localparam int WEIGHT_BITS = 4;
  localparam int SCORE_BITS = 22;
  localparam int OE_BITS = 128;
  localparam int SEQUENCE_BITS = OE_BITS - ID_BITS - QUOTE_BITS - SESSION_BITS - UNDERLYING_BITS - LEVEL_BITS;

  // timing of the partition interfaces
  localparam int SLOT_CYCLES = 4;
  localparam int VERDICT_DELAY = 12;
  localparam int SLICE_QUEUE_DEPTH = 8;
  localparam int INIT_CYCLES = 256;
  localparam int OE_CREDITS = 16;

  // scan chains by partition
  localparam int BANK_CHAINS = 4;
  localparam int DISPATCH_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + DISPATCH_CHAINS + TOP_CLK_CHAINS + TOP_CFG_CHAINS;

  // throttled series wait at a level that no score gives
  localparam int BACKOFF_LEVEL = 1;

  // verdict kinds
  localparam logic [1:0] VERDICT_SENT = 2'd1;
  localparam logic [1:0] VERDICT_RETURNED = 2'd2;
  localparam logic [1:0] VERDICT_THROTTLED = 2'd3;

  // register map
  localparam logic [15:0] DISPATCH_PAGE = 16'h2000;
  localparam logic [15:0] TOP_PAGE = 16'h2100;

  typedef struct packed {
    logic [FIELD_BITS-1:0] bid_price;
    logic [FIELD_BITS-1:0] ask_price;
    logic [FIELD_BITS-1:0] bid_size;
    logic [FIELD_BITS-1:0] ask_size;
  } quote_t;

  typedef struct packed {
    logic [FIELD_BITS-1:0] id;
    quote_t quote;
  } update_t;

  // attribute word of one series, as stored and as read on the register port
  typedef struct packed {
    logic [LEVEL_BITS-1:0] scored_level;
    logic [LEVEL_BITS-1:0] level;
    logic queued;
    logic enable;
    logic [WEIGHT_BITS-1:0] size_weight;
    logic [WEIGHT_BITS-1:0] price_weight;
    logic [SESSION_BITS-1:0] session;
    logic [UNDERLYING_BITS-1:0] underlying;
  } attr_t;

  typedef struct packed {
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [ID_BITS-1:0] id;
    quote_t quote;
    logic [SESSION_BITS-1:0] session;
    logic [UNDERLYING_BITS-1:0] underlying;
    logic [LEVEL_BITS-1:0] level;
  } oe_quote_t;

  function automatic logic [FIELD_BITS:0] absolute_difference(input logic [FIELD_BITS-1:0] a, input logic [FIELD_BITS-1:0] b);
    return (a > b) ? {1'b0, a - b} : {1'b0, b - a};
  endfunction

  function automatic logic [SCORE_BITS-1:0] staleness_score(input quote_t theoretical, input quote_t sent, input logic [WEIGHT_BITS-1:0] price_weight, input logic [WEIGHT_BITS-1:0] size_weight);
    logic [FIELD_BITS+1:0] price_delta;
    logic [FIELD_BITS+1:0] size_delta;
    price_delta = absolute_difference(theoretical.bid_price, sent.bid_price) + absolute_difference(theoretical.ask_price, sent.ask_price);
    size_delta = absolute_difference(theoretical.bid_size, sent.bid_size) + absolute_difference(theoretical.ask_size, sent.ask_size);
    return SCORE_BITS'(price_delta * price_weight) + SCORE_BITS'(size_delta * size_weight);
  endfunction

  // level = 2 * floor(log2(score)) + the bit below the leading one, at most 31
  function automatic logic [LEVEL_BITS-1:0] score_level(input logic [SCORE_BITS-1:0] score);
    logic [LEVEL_BITS:0] level;
    level = '0;
    for (int bit_index = 1; bit_index < SCORE_BITS; bit_index++) begin
      if (score[bit_index]) begin
        level = (LEVEL_BITS + 1)'(2 * bit_index) + (LEVEL_BITS + 1)'(score[bit_index-1]);
      end
    end
    return (level > 6'd31) ? LEVEL_BITS'(31) : level[LEVEL_BITS-1:0];
  endfunction

  // reset contents of an attribute word
  function automatic attr_t default_attr(input logic [INDEX_BITS-1:0] index);
    attr_t attr;
    attr = '0;
    attr.underlying = index;
    attr.session = index[INDEX_BITS-1:INDEX_BITS-SESSION_BITS];
    attr.price_weight = WEIGHT_BITS'(1);
    attr.size_weight = WEIGHT_BITS'(1);
    attr.enable = 1'b1;
    return attr;
  endfunction

endpackage
