module qrs_tb;

  import qrs_pkg::*;
  import qrs_tb_pkg::*;

  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_RESET_MIN_NS = 20.0;
  localparam int RESET_GRACE = 0;
  localparam int CORE_RESET_EDGES = 2;
  localparam int CREDIT_RESET_EDGES = 4;
  localparam int CFG_RESET_EDGES = 2;
  localparam int TOP_ANSWER_EDGE = 5;
  localparam int CFG_TIMEOUT = 400;
  localparam int LANE_STALL_LIMIT = 3000;
  localparam int WRITE_AFTER_STREAM = 600;
  localparam int SWEEP_STRETCH = 10000;
  // A held series is offered again once a release reaches its slice, RELEASE_DELAY cycles after its bucket refills.
  // Its quote is seen at most HELD_OFFER_CYCLES after the release leaves the dispatch: the bank's pin register, up
  // to a slot for the pick, 13 cycles from the pick to the bench, and a few cycles of margin.
  localparam int UNCONTENDED_LATENCY = 36;
  localparam int RELEASE_DELAY = 16;
  localparam int HELD_OFFER_CYCLES = 24;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic pe0_valid = 1'b0;
  logic pe0_ready;
  logic [UPDATE_BITS-1:0] pe0_data = '0;
  logic pe1_valid = 1'b0;
  logic pe1_ready;
  logic [UPDATE_BITS-1:0] pe1_data = '0;
  logic oe_valid;
  logic [OE_BITS-1:0] oe_data;
  logic oe_credit = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  qrs_top dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pe0_valid (pe0_valid),
    .pe0_ready (pe0_ready),
    .pe0_data  (pe0_data),
    .pe1_valid (pe1_valid),
    .pe1_ready (pe1_ready),
    .pe1_data  (pe1_data),
    .oe_valid  (oe_valid),
    .oe_data   (oe_data),
    .oe_credit (oe_credit),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  real period_ns = 0.8;
  real cfg_phase_ns;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 200000;
  bit verbose = 1'b0;
  real powerup_ns;
  qrs_model model;

  // random streams
  longint unsigned random_state [4];

  function automatic int unsigned random_word(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[40:9];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  // bench state in the clk domain
  longint cycle = 0;
  bit core_in_reset = 1'b1;
  bit core_power_up = 1'b1;
  longint core_reset_cycle = 1;
  longint core_release_cycle = 0;
  bit core_idle = 1'b1;
  bit core_late = 1'b0;
  bit core_reset_pending = 1'b0;
  bit core_ready = 1'b0;
  longint core_ready_cycle = 0;
  int reset_credit_edge = 0;
  longint reset_credits_sent = 0;

  update_t lane_queue [2][$];
  bit lane_busy [2];
  update_t lane_word [2];
  longint lane_wait [2];
  int lane_rate [2] = '{100, 100};
  int auto_percent [2] = '{0, 0};
  int auto_mode = 0;
  int auto_slice = 0;
  int auto_ids [$];
  int auto_out_of_range = 0;
  int auto_level = -1;
  int auto_exclude_index = -1;
  int auto_exclude_session = -1;
  longint lane_accepted = 0;
  longint accept_cycle_of [SERIES];

  int encoder_count = 0;
  bit encoder_blocked = 1'b0;
  int drain_period = 1;
  int drain_percent = 100;
  int cfg_timeout = CFG_TIMEOUT;
  longint cfg_request_cycle = 0;
  longint cfg_request_edge = 0;
  int cfg_answer_edges = 0;
  realtime cfg_request_time = 0;
  int extra_credits = 0;
  longint last_credit_cycle = 0;
  longint last_drain_cycle = 0;

  longint quote_count = 0;
  int slice_quotes [SLICES];
  int bank_quotes [BANKS];
  bit latency_active = 1'b0;
  longint latency_max = 0;
  longint latency_last = 0;
  int watched_underlying = -1;
  int watched_session = -1;
  longint watched_underlying_quotes = 0;
  longint watched_session_quotes = 0;
  longint watched_other_quotes = 0;

  bit stretch_active = 1'b0;
  longint stretch_quotes = 0;
  longint stretch_odd = 0;
  int stretch_run = 0;
  int stretch_longest = 0;

  bit order_active = 1'b0;
  int order_level [SLICES];
  int order_remaining [SLICES];
  int order_depth = 5;

  int session_quotes [SESSIONS];
  int underlying_quotes [UNDERLYINGS];

  bit bank_order_active = 1'b0;
  int bank_order_last = -1;
  int bank_order_count = 0;

  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    cfg_phase_ns = real'((phase_seed * 3571) % 10000) / 1000.0;
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // random update for one series, near its last quote so that every level is reached
  function automatic quote_t nearby_quote(int id, int stream);
    quote_t quote;
    int shift;
    quote = model.theoretical_valid[id] ? model.theoretical[id] : model.last_sent[id];
    for (int field = 0; field < 4; field++) begin
      if (chance(stream, 60)) begin
        shift = random_range(stream, 0, 12);
        quote[field*16 +: 16] = quote[field*16 +: 16] + 16'(random_range(stream, 1, (1 << shift)));
      end
    end
    if (quote == model.last_sent[id]) quote.ask_size = quote.ask_size + 16'd1;
    return quote;
  endfunction

  // a quote that scores exactly the given level against the last quote sent (weights 1 and 1)
  function automatic quote_t quote_at_level(int id, int level);
    quote_t quote;
    int score;
    if (level < 2) score = 1;
    else score = (1 << (level / 2)) + ((level % 2) ? (1 << (level / 2 - 1)) : 0);
    quote = model.last_sent[id];
    if (int'(quote.bid_price) + score <= 65535) quote.bid_price = quote.bid_price + 16'(score);
    else quote.bid_price = quote.bid_price - 16'(score);
    return quote;
  endfunction

  function automatic update_t make_update(int id, quote_t quote);
    update_t update;
    update.id = 16'(id);
    update.quote = quote;
    return update;
  endfunction

  function automatic int series_id(int slice, int index);
    return index * SLICES + slice;
  endfunction

  function automatic update_t auto_update(int stream);
    int id;
    int index;
    if (auto_out_of_range > 0 && chance(stream, auto_out_of_range)) begin
      return make_update(random_range(stream, SERIES, 65535), quote_t'({random_word(stream), random_word(stream)}));
    end
    case (auto_mode)
      1: id = series_id(auto_slice, random_range(stream, 0, SERIES_PER_SLICE - 1));
      2: id = auto_ids[random_range(stream, 0, auto_ids.size() - 1)];
      3: begin
        do index = 2 * random_range(stream, 0, SERIES_PER_SLICE / 2 - 1);
        while ((index >> 2) == (auto_exclude_index >> 2) || (index >> (INDEX_BITS - SESSION_BITS)) == auto_exclude_session);
        id = series_id(random_range(stream, 0, SLICES - 1), index);
      end
      default: id = random_range(stream, 0, SERIES - 1);
    endcase
    if (auto_mode != 3 && (id >> SLICE_BITS) == auto_exclude_index) id = id ^ SLICES;
    if (auto_level >= 0) return make_update(id, quote_at_level(id, auto_level));
    return make_update(id, nearby_quote(id, stream));
  endfunction

  function automatic bit drain_due();
    if (encoder_blocked) return 0;
    if (cycle - last_drain_cycle < drain_period) return 0;
    return chance(1, drain_percent);
  endfunction

  // clk domain: handshakes, quotes and the encoder
  always @(posedge clk) begin
    logic ready;
    logic credit;
    bit ready_low;
    oe_quote_t quote;

    cycle++;

    // pe_ready must be low from the first edge that sees rst_n low. The retimed reset reaches the quote registers
    // two edges later, so a quote may still leave in between; the model and the encoder restart there.
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_cycle = cycle;
        core_reset_pending = 1'b1;
      end
      core_ready = 1'b0;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_power_up = 1'b0;
      core_release_cycle = cycle;
    end
    if (core_reset_pending && cycle - core_reset_cycle >= CORE_RESET_EDGES) begin
      model.reset(cycle);
      encoder_count = 0;
      core_reset_pending = 1'b0;
    end
    ready_low = (cycle - core_reset_cycle >= RESET_GRACE) && (core_in_reset || cycle < core_release_cycle + INIT_CYCLES);
    core_late = (cycle - core_reset_cycle >= CORE_RESET_EDGES) && (core_in_reset || cycle < core_release_cycle + INIT_CYCLES);
    core_idle = core_in_reset || core_reset_pending || (cycle < core_release_cycle + INIT_CYCLES);

    // initialization is seen as both pe_ready rising after the reset
    if (!core_in_reset && !core_ready) begin
      if (pe0_ready === 1'b1 && pe1_ready === 1'b1) begin
        core_ready = 1'b1;
        core_ready_cycle = cycle;
      end else if (cycle == core_release_cycle + INIT_CYCLES + 64) begin
        fail($sformatf("pe_ready did not rise within %0d cycles of the core reset release", INIT_CYCLES + 64));
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end

    // lanes
    for (int lane = 0; lane < 2; lane++) begin
      ready = (lane == 0) ? pe0_ready : pe1_ready;
      if (ready_low && ready !== 1'b0) begin
        fail($sformatf("pe%0d_ready is %b while the core is in reset or initialization", lane, ready));
      end else if (!ready_low && !core_in_reset && $isunknown(ready)) begin
        fail($sformatf("pe%0d_ready is unknown", lane));
      end
      if (lane_busy[lane] && ready === 1'b1) begin
        if (ready_low) fail($sformatf("pe%0d transfer accepted in reset or initialization", lane));
        if (verbose) $display("cycle %0d update %0d on lane %0d", cycle, lane_word[lane].id, lane);
        model.update_accepted(lane_word[lane], cycle);
        if (lane_word[lane].id < SERIES) accept_cycle_of[lane_word[lane].id] = cycle;
        lane_busy[lane] = 1'b0;
        lane_accepted++;
      end else if (lane_busy[lane] && !core_idle) begin
        lane_wait[lane]++;
        if (lane_wait[lane] == LANE_STALL_LIMIT) fail($sformatf("pe%0d stalled for %0d cycles", lane, LANE_STALL_LIMIT));
      end
    end

    // quotes
    // Before the power-up reset has reached the quote registers they hold their random start state, so a quote in
    // the first CORE_RESET_EDGES edges of the run is none of the design's and is skipped.
    if (!core_late && !core_in_reset && $isunknown(oe_valid)) fail("oe_valid is unknown");
    if (oe_valid === 1'b1 && core_power_up && !core_late) begin
      if (verbose) $display("cycle %0d power-up state on oe_valid skipped", cycle);
    end else if (oe_valid === 1'b1) begin
      quote = oe_quote_t'(oe_data);
      if (core_late) begin
        fail($sformatf("quote for series %0d in reset or initialization", quote.id));
      end else if ($isunknown(oe_data)) begin
        fail($sformatf("oe_data is unknown: %h", oe_data));
      end else begin
        if (verbose) $display("cycle %0d quote %0d level %0d session %0d underlying %0d sequence %0d", cycle, quote.id, quote.level, quote.session, quote.underlying, quote.sequence_number);
        model.quote_seen(quote, cycle);
        quote_count++;
        slice_quotes[quote.id % SLICES]++;
        bank_quotes[(quote.id % SLICES) / SLICES_PER_BANK]++;
        if (int'(quote.underlying) == watched_underlying) watched_underlying_quotes++;
        if (int'(quote.session) == watched_session) watched_session_quotes++;
        if (int'(quote.underlying) != watched_underlying && int'(quote.session) != watched_session) watched_other_quotes++;
        session_quotes[quote.session]++;
        underlying_quotes[quote.underlying]++;
        if (latency_active) begin
          latency_last = cycle - accept_cycle_of[quote.id];
          if (latency_last > latency_max) latency_max = latency_last;
          check_turn(quote);
        end
        if (order_active) check_order(quote);
        if (bank_order_active) check_bank_order(quote);
        if (stretch_active) begin
          stretch_quotes++;
          if (quote.underlying[0]) stretch_odd++;
          stretch_run = quote.underlying[0] ? 0 : stretch_run + 1;
          if (stretch_run > stretch_longest) stretch_longest = stretch_run;
        end
        encoder_count++;
        if (encoder_count > OE_CREDITS) fail($sformatf("quote for series %0d with the encoder full (%0d held)", quote.id, OE_CREDITS));
      end
    end

    if (oe_valid !== 1'b1) stretch_run = 0;

    // encoder: drains at its rate and returns a credit for each quote taken out
    credit = 1'b0;
    if (reset_credit_edge > 0 && (core_in_reset || cycle <= core_release_cycle + reset_credit_edge - 2)) begin
      // credits around a core reset: those sampled before edge CREDIT_RESET_EDGES after the release are dropped,
      // later ones find the count full and are errors
      credit = 1'b1;
      reset_credits_sent++;
      if (!core_in_reset && cycle - core_release_cycle + 2 >= CREDIT_RESET_EDGES) model.credit_errors++;
    end else if (!core_in_reset && !core_reset_pending && encoder_count > 0 && drain_due()) begin
      encoder_count--;
      credit = 1'b1;
      last_drain_cycle = cycle;
      last_credit_cycle = cycle;
    end else if (!core_in_reset && extra_credits > 0 && encoder_count == 0 && !core_idle && cycle - last_credit_cycle > 8) begin
      extra_credits--;
      model.credit_errors++;
      credit = 1'b1;
      last_credit_cycle = cycle;
    end
    oe_credit <= credit;

    // next lane words
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_busy[lane]) begin
        if (lane_queue[lane].size() > 0 && chance(2 + lane, lane_rate[lane])) begin
          lane_word[lane] = lane_queue[lane].pop_front();
          lane_busy[lane] = 1'b1;
          lane_wait[lane] = 0;
        end else if (lane_queue[lane].size() == 0 && auto_percent[lane] > 0 && chance(2 + lane, auto_percent[lane])) begin
          lane_word[lane] = auto_update(2 + lane);
          lane_busy[lane] = 1'b1;
          lane_wait[lane] = 0;
        end
      end
    end
    pe0_valid <= lane_busy[0];
    pe0_data <= lane_word[0];
    pe1_valid <= lane_busy[1];
    pe1_data <= lane_word[1];
  end

  // Every bank is tied to phase 0, so local slice k offers in slot phase k. Slot phase 0 is the cycle after the third
  // edge that sees rst_n high (two synchronizer edges and the retiming in the partition). An uncontended offer is
  // chosen in the cycle after it is on the bank's pins and leaves six cycles after its choice, so its quote is seen
  // at an edge whose count from the release, less k, is 2 modulo 4.
  localparam int TURN_OFFSET = 2;

  function automatic void check_turn(oe_quote_t quote);
    int offset;
    offset = int'((cycle - core_release_cycle - longint'(quote.id % SLICES_PER_BANK)) % SLOT_CYCLES);
    if (offset != TURN_OFFSET) begin
      fail($sformatf("series %0d of bank %0d left in slot cycle %0d for its slice, expected %0d", quote.id,
                     (quote.id % SLICES) / SLICES_PER_BANK, offset, TURN_OFFSET));
    end
  endfunction

  // slices that hold at least order_depth queued series offer in every slot, so none of them may lose to a lower level
  function automatic void check_order(oe_quote_t quote);
    int best;
    int slice;
    best = -1;
    for (int s = 0; s < SLICES; s++) begin
      if (order_remaining[s] >= order_depth && order_level[s] > best) best = order_level[s];
    end
    slice = int'(quote.id) % SLICES;
    if (int'(quote.level) < best) begin
      fail($sformatf("series %0d of slice %0d sent at level %0d while a slice offering level %0d waited", quote.id, slice,
                     quote.level, best));
    end
    if (order_remaining[slice] > 0) order_remaining[slice]--;
  endfunction

  // Every bank offers at one level in every cycle and credits come back one at a time, so each choice takes one of
  // the four oldest offers, one from every bank, and the banks follow the order after the last choice.
  function automatic void check_bank_order(oe_quote_t quote);
    int bank;
    bank = (int'(quote.id) % SLICES) / SLICES_PER_BANK;
    if (bank_order_last >= 0 && bank != (bank_order_last + 1) % BANKS) begin
      fail($sformatf("series %0d of bank %0d chosen after bank %0d, expected bank %0d", quote.id, bank, bank_order_last,
                     (bank_order_last + 1) % BANKS));
    end
    bank_order_last = bank;
    bank_order_count++;
  endfunction

  // register port domain
  longint cfg_cycle = 0;
  bit cfg_in_reset = 1'b1;
  // At power-up the register port is judged from the second edge, since the synchronizer's flops in a netlist or a
  // random start take their reset only at the first edge.
  longint cfg_reset_cycle = 2;
  longint cfg_release_cycle = 0;
  logic cfg_ack_before = 1'b0;
  logic cfg_req_before = 1'b0;
  bit cfg_cleared = 1'b1;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        cfg_reset_cycle = cfg_cycle;
        cfg_cleared = 1'b1;
      end
    end else if (cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_release_cycle = cfg_cycle;
    end
    // cfg_ack is low from the first edge that sees cfg_rst_n low, and cfg_rdata is cleared one edge later, until
    // the next answer
    if (cfg_cleared && cfg_cycle - cfg_reset_cycle >= RESET_GRACE) begin
      if (cfg_ack === 1'b1 && !cfg_in_reset) begin
        cfg_cleared = 1'b0;
      end else if (cfg_ack !== 1'b0 || (cfg_cycle - cfg_reset_cycle >= 1 && cfg_rdata !== '0)) begin
        fail($sformatf("cfg_ack %b cfg_rdata %h %0d cfg_clk edges into a register port reset", cfg_ack, cfg_rdata,
                       cfg_cycle - cfg_reset_cycle));
      end
    end
    if (!cfg_in_reset && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
    if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && !cfg_in_reset) begin
      if (cfg_req_before !== 1'b1) fail("cfg_ack rose without a request");
      if (core_in_reset && cycle - core_reset_cycle > 64) fail("cfg_ack while the core is in reset");
      if (!core_in_reset && core_idle && cycle - core_release_cycle > 64) fail("cfg_ack before the core finished its initialization");
      if (!core_in_reset && !core_ready && cycle - core_reset_cycle > 64) fail("cfg_ack before pe_ready rose after the core reset");
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
  end

  // one 4-phase access; done is 0 when a register port reset cut it off. The host samples and drives on the falling
  // edge of cfg_clk, away from the block's own edge.
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = 'x;
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_ack !== 1'b0 && cfg_rst_n && waited < cfg_timeout) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!cfg_rst_n) return;
    cfg_req = 1'b1;
    cfg_request_cycle = cycle;
    cfg_request_edge = cfg_cycle;
    cfg_request_time = $realtime;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    if (write) model.write_begin(address, data, cycle);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n && waited < cfg_timeout);
    if (!cfg_rst_n) begin
      cfg_req = 1'b0;
      return;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d cycles for %s of %h", cfg_timeout, write ? "a write" : "a read", address));
      cfg_req = 1'b0;
      return;
    end
    read_data = cfg_rdata;
    cfg_answer_edges = waited;
    if (write) model.write_end(address, cycle);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && cfg_rst_n && waited < cfg_timeout);
    if (cfg_ack === 1'b1) fail($sformatf("cfg_ack stayed high after the request of %h fell", address));
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    bit done;
    cfg_access(1'b1, address, data, answer, done);
    if (!done) fail($sformatf("write of %h not completed", address));
    else if (answer !== '0) fail($sformatf("write of %h answered with cfg_rdata %h", address, answer));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    attr_t word;
    cfg_access(1'b0, address, '0, data, done);
    word = attr_t'(data);
    if (!done) fail($sformatf("read of %h not completed", address));
    else if ($isunknown(data)) fail($sformatf("read of %h returned %h", address, data));
    else if (address < SERIES && word.level != word.scored_level) begin
      fail($sformatf("series %0d reads level %0d and scored level %0d", address, word.level, word.scored_level));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic reg_check(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    reg_read(address, data);
    if (model.register_expected(address, value, mask) && (data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  // counters in quiet periods
  task automatic check_counters(input longint throttled_low, input longint throttled_high);
    logic [31:0] data;
    reg_expect(DISPATCH_PAGE + 16'h10, 32'(model.quotes_sent), '1);
    reg_read(DISPATCH_PAGE + 16'h11, data);
    if (longint'(data) < throttled_low || longint'(data) > throttled_high) begin
      fail($sformatf("throttled verdicts read %0d, expected %0d to %0d", data, throttled_low, throttled_high));
    end
    reg_expect(DISPATCH_PAGE + 16'h12, 32'(model.credit_errors), '1);
    reg_expect(DISPATCH_PAGE + 16'h13, 32'(OE_CREDITS - encoder_count), '1);
    reg_expect(TOP_PAGE, 32'(model.dropped), '1);
    reg_expect(TOP_PAGE + 1, 32'h0, '1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lanes_idle();
    int waited;
    auto_percent[0] = 0;
    auto_percent[1] = 0;
    waited = 0;
    while ((lane_busy[0] || lane_busy[1] || lane_queue[0].size() > 0 || lane_queue[1].size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail("lanes did not empty");
  endtask

  // stop the lanes, let the encoder take everything, and check that nothing waits
  task automatic drain(input int quiet = 600);
    longint start;
    wait_lanes_idle();
    encoder_blocked = 1'b0;
    drain_period = 1;
    drain_percent = 100;
    start = cycle;
    forever begin
      wait_cycles(50);
      if (model.count_waiting() == 0 && cycle - model.last_quote_cycle > 100 && encoder_count == 0) break;
      if (cycle - model.last_quote_cycle > quiet && cycle - start > quiet) break;
    end
    wait_cycles(20);
    void'(model.check_drained(cycle));
  endtask

  task automatic send(input int lane, input int id, input quote_t quote);
    lane_queue[lane].push_back(make_update(id, quote));
  endtask

  // resets: asserted at once, released between clock edges
  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n = 1'b1;
  endtask

  // a core reset of the minimum length, which spans exactly two rising edges of clk
  task automatic core_reset_pulse();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input real offset_ns);
    #(offset_ns);
    cfg_rst_n = 1'b0;
    #(CFG_RESET_MIN_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (core_in_reset) @(posedge clk);
    while (!core_ready && cycle <= core_release_cycle + INIT_CYCLES + 64) @(posedge clk);
    if (!core_ready) fail("initialization never finished");
  endtask

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  `include "qrs_tb_tests.svh"

  // The design's assertions are disabled only by each module's retimed reset, which starts random, so they are
  // held off until the power-up reset has reached every register. Later resets leave them on.
  initial begin
    int core_edges;
    int cfg_edges;
    $assertoff(0, dut);
    core_edges = 0;
    cfg_edges = 0;
    fork
      while (core_edges < CORE_RESET_EDGES) begin
        @(posedge clk);
        if (rst_n === 1'b0) core_edges++;
      end
      while (cfg_edges < CFG_RESET_EDGES) begin
        @(posedge cfg_clk);
        if (cfg_rst_n === 1'b0) cfg_edges++;
      end
    join
    $asserton(0, dut);
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int s = 0; s < 4; s++) random_state[s] = 64'h9e37_79b9_7f4a_7c15 * longint'(seed * 4 + s + 1);
    model = new();
    model.test_name = test_name;
    $display("test %s seed %0d clk %0.3f ns cfg_clk phase %0.3f ns", test_name, seed, period_ns, cfg_phase_ns);
    if (!$value$plusargs("powerup_ns=%f", powerup_ns)) powerup_ns = CFG_RESET_MIN_NS + 3.3;
    // Both resets fall ahead of the first clock edge rather than start low, so that the synchronizers' asynchronous
    // clear acts on a random start state as it would in silicon. A reset that starts at 0 gives no falling edge.
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(powerup_ns);
    fork
      release_core_reset();
      release_cfg_reset();
    join
    wait_ready();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "registers": test_registers();
      "locks": test_locks();
      "buckets": test_buckets();
      "throttle": test_throttle();
      "throttle_word": test_throttle_word();
      "credit": test_credit();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
