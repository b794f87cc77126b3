// Transaction-level model of the scheduler as seen at the ports of qrs_top. Every quote on oe_data is checked
// against the updates accepted for its series, the attribute words and the token buckets. Where a register write
// and the traffic meet inside the block, the model accepts the state before and after the write until the write is
// acknowledged.
class qrs_model;

  typedef struct packed {
    logic [WEIGHT_BITS-1:0] price;
    logic [WEIGHT_BITS-1:0] size;
  } weights_t;

  typedef struct {
    quote_t quote;
    longint cycle;
  } accepted_t;

  // a quote may come out this long after a newer update to its series was accepted
  localparam longint STALE_LIMIT = 400;

  attr_t attr [SERIES];
  attr_t attr_prior [SERIES];
  bit write_open [SERIES];
  quote_t theoretical [SERIES];
  bit theoretical_valid [SERIES];
  quote_t last_sent [SERIES];
  longint last_sent_cycle [SERIES];
  logic [LEVEL_BITS-1:0] last_sent_level [SERIES];
  accepted_t history [SERIES][$];
  weights_t weights_since [SERIES][$];
  int sent_count [SERIES];

  int session_depth [SESSIONS];
  int session_interval [SESSIONS];
  logic [15:0] session_interval_raw [SESSIONS];
  int underlying_depth;
  int underlying_shift;
  qrs_bucket session_bucket [SESSIONS];
  qrs_bucket underlying_bucket [int];
  bit session_write_open [SESSIONS];
  bit underlying_write_open;
  longint session_write_cycle [SESSIONS];
  logic [31:0] session_prior_raw [SESSIONS];
  logic [31:0] underlying_prior_raw;

  longint next_sequence;
  longint quotes_sent;
  longint dropped;
  longint credit_errors;
  longint last_quote_cycle;
  int errors;
  int error_prints;
  string test_name;

  function new();
    errors = 0;
    error_prints = 0;
    reset(0);
  endfunction

  function void fail(longint cycle, string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      error_prints++;
    end
  endfunction

  function void reset(longint cycle);
    for (int id = 0; id < SERIES; id++) begin
      attr[id] = default_attr(INDEX_BITS'(id >> SLICE_BITS));
      attr_prior[id] = attr[id];
      write_open[id] = 0;
      theoretical[id] = '0;
      theoretical_valid[id] = 0;
      last_sent[id] = '0;
      last_sent_cycle[id] = cycle;
      last_sent_level[id] = '0;
      history[id].delete();
      weights_since[id].delete();
      weights_since[id].push_back(weights_of(attr[id]));
      sent_count[id] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) begin
      session_depth[s] = 255;
      session_interval[s] = 1;
      session_interval_raw[s] = 16'd1;
      session_bucket[s] = new(1, 255, cycle);
      session_bucket[s].clamp_on_take = 1;
      session_write_open[s] = 0;
    end
    underlying_depth = 255;
    underlying_shift = 0;
    underlying_bucket.delete();
    underlying_write_open = 0;
    next_sequence = 0;
    quotes_sent = 0;
    dropped = 0;
    credit_errors = 0;
    last_quote_cycle = cycle;
  endfunction

  function weights_t weights_of(attr_t word);
    weights_t weights;
    weights.price = word.price_weight;
    weights.size = word.size_weight;
    return weights;
  endfunction

  function attr_t software_fields(attr_t word);
    attr_t fields;
    fields = word;
    fields.scored_level = '0;
    fields.level = '0;
    fields.queued = 1'b0;
    return fields;
  endfunction

  // series that the block should send while it can: enabled, and its latest quote scores against the sent one
  function bit expects_send(int id);
    if (!theoretical_valid[id] || !attr[id].enable || write_open[id]) return 0;
    for (int k = 0; k < weights_since[id].size(); k++) begin
      if (staleness_score(theoretical[id], last_sent[id], weights_since[id][k].price, weights_since[id][k].size) == 0) return 0;
    end
    return 1;
  endfunction

  function int expected_level(int id);
    return int'(score_level(staleness_score(theoretical[id], last_sent[id], attr[id].price_weight, attr[id].size_weight)));
  endfunction

  // ingress
  function void update_accepted(update_t update, longint cycle);
    int id;
    accepted_t entry;
    if (update.id >= SERIES) begin
      dropped++;
      return;
    end
    id = int'(update.id);
    entry.quote = update.quote;
    entry.cycle = cycle;
    history[id].push_back(entry);
    theoretical[id] = update.quote;
    theoretical_valid[id] = 1;
  endfunction

  // register port: a write is applied between its request and its acknowledge
  function void write_begin(logic [15:0] address, logic [31:0] data, longint cycle);
    attr_t word;
    int id;
    int s;
    if (address < SERIES) begin
      id = int'(address);
      word = attr_t'(data);
      attr_prior[id] = attr[id];
      attr[id].underlying = word.underlying;
      attr[id].session = word.session;
      attr[id].price_weight = word.price_weight;
      attr[id].size_weight = word.size_weight;
      attr[id].enable = word.enable;
      write_open[id] = 1;
      weights_since[id].push_back(weights_of(attr[id]));
    end else if (address >= DISPATCH_PAGE && address < DISPATCH_PAGE + SESSIONS) begin
      s = int'(address - DISPATCH_PAGE);
      session_write_open[s] = 1;
      session_write_cycle[s] = cycle;
      session_prior_raw[s] = {8'h00, session_interval_raw[s], 8'(session_depth[s])};
      session_bucket[s].configure(min_int(session_interval[s], interval_of(data)), max_int(session_depth[s], int'(data[7:0])), cycle);
      session_depth[s] = int'(data[7:0]);
      session_interval[s] = interval_of(data);
      session_interval_raw[s] = data[23:8];
    end else if (address == DISPATCH_PAGE + 8) begin
      underlying_write_open = 1;
      underlying_prior_raw = {12'h000, 4'(underlying_shift), 16'(underlying_depth)};
      configure_underlyings(min_int(underlying_shift, int'(data[19:16])), max_int(underlying_depth, int'(data[15:0])), cycle);
      underlying_depth = int'(data[15:0]);
      underlying_shift = int'(data[19:16]);
    end
  endfunction

  function void write_end(logic [15:0] address, longint cycle);
    int id;
    int s;
    if (address < SERIES) begin
      id = int'(address);
      write_open[id] = 0;
      attr_prior[id] = attr[id];
    end else if (address >= DISPATCH_PAGE && address < DISPATCH_PAGE + SESSIONS) begin
      s = int'(address - DISPATCH_PAGE);
      session_write_open[s] = 0;
      session_bucket[s].configure(session_interval[s], session_depth[s], cycle);
      session_bucket[s].restart(session_write_cycle[s] - 8, cycle + 8);
    end else if (address == DISPATCH_PAGE + 8) begin
      underlying_write_open = 0;
      configure_underlyings(underlying_shift, underlying_depth, cycle);
    end
  endfunction

  // a write cut off by a register port reset may or may not have been applied; the read that follows decides
  function void write_settle(logic [15:0] address, logic [31:0] read_data, longint cycle);
    int id;
    int s;
    attr_t word;
    logic [31:0] written;
    if (address < SERIES) begin
      id = int'(address);
      word = attr_t'(read_data);
      if (software_fields(word) != software_fields(attr[id]) && software_fields(word) != software_fields(attr_prior[id])) begin
        fail(cycle, $sformatf("series %0d attribute after an interrupted write is %h, neither %h nor %h", id,
                              software_fields(word), software_fields(attr_prior[id]), software_fields(attr[id])));
      end
      attr[id].underlying = word.underlying;
      attr[id].session = word.session;
      attr[id].price_weight = word.price_weight;
      attr[id].size_weight = word.size_weight;
      attr[id].enable = word.enable;
      write_open[id] = 0;
      attr_prior[id] = attr[id];
      weights_since[id].push_back(weights_of(attr[id]));
    end else if (address >= DISPATCH_PAGE && address < DISPATCH_PAGE + SESSIONS) begin
      s = int'(address - DISPATCH_PAGE);
      written = {8'h00, session_interval_raw[s], 8'(session_depth[s])};
      if (!session_write_open[s]) begin
        if (read_data != written) fail(cycle, $sformatf("session %0d register reads %h, expected %h", s, read_data, written));
        return;
      end
      if (read_data != written && read_data != session_prior_raw[s]) begin
        fail(cycle, $sformatf("session %0d register after an interrupted write is %h, neither %h nor %h", s, read_data,
                              session_prior_raw[s], written));
      end
      session_write_open[s] = 0;
      session_depth[s] = int'(read_data[7:0]);
      session_interval[s] = interval_of(read_data);
      session_interval_raw[s] = read_data[23:8];
      session_bucket[s].configure(session_interval[s], session_depth[s], cycle);
    end
  endfunction

  function int interval_of(logic [31:0] data);
    return (data[23:8] == 0) ? 1 : int'(data[23:8]);
  endfunction

  function int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function void configure_underlyings(int shift, int depth, longint cycle);
    int keys [$];
    foreach (underlying_bucket[u]) keys.push_back(u);
    foreach (keys[k]) begin
      underlying_bucket[keys[k]].configure(1 << shift, depth, cycle);
      if (underlying_bucket[keys[k]].least(cycle) >= depth) underlying_bucket.delete(keys[k]);
    end
  endfunction

  function qrs_bucket underlying_of(int u, longint cycle);
    if (!underlying_bucket.exists(u)) begin
      underlying_bucket[u] = new(1 << underlying_shift, underlying_depth, cycle);
      underlying_bucket[u].clamp_on_take = 1;
    end
    return underlying_bucket[u];
  endfunction

  // expected value of a register read, with the bits that are checked
  function bit register_expected(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int s;
    value = '0;
    mask = '1;
    if (address < SERIES) begin
      if (write_open[int'(address)]) return 0;
      value = software_fields(attr[int'(address)]);
      mask = 32'h001f_ffff;
      return 1;
    end
    if (address >= DISPATCH_PAGE && address < DISPATCH_PAGE + SESSIONS) begin
      s = int'(address - DISPATCH_PAGE);
      if (session_write_open[s]) return 0;
      value = {8'h00, session_interval_raw[s], 8'(session_depth[s])};
      return 1;
    end
    if (address == DISPATCH_PAGE + 8) begin
      if (underlying_write_open) return 0;
      value = {12'h000, 4'(underlying_shift), 16'(underlying_depth)};
      return 1;
    end
    if (address == DISPATCH_PAGE + 16'h10 || address == DISPATCH_PAGE + 16'h11 || address == DISPATCH_PAGE + 16'h12 ||
        address == DISPATCH_PAGE + 16'h13 || address == TOP_PAGE) begin
      return 0;
    end
    return 1;
  endfunction

  // one quote on oe_data
  function void quote_seen(oe_quote_t quote, longint cycle);
    int id;
    int match;
    bit enabled;
    bit level_ok;
    bit scored;
    attr_t now_attr;
    attr_t prior;
    logic [SCORE_BITS-1:0] score;
    string levels;

    id = int'(quote.id);
    now_attr = attr[id];
    prior = write_open[id] ? attr_prior[id] : attr[id];

    if (quote.sequence_number != SEQUENCE_BITS'(next_sequence)) begin
      fail(cycle, $sformatf("series %0d: sequence number %0d, expected %0d", id, quote.sequence_number, next_sequence));
    end
    next_sequence = quote.sequence_number + 1;

    enabled = now_attr.enable || prior.enable;
    if (!enabled) fail(cycle, $sformatf("series %0d sent while disabled", id));

    if (!((quote.session == now_attr.session && quote.underlying == now_attr.underlying) ||
          (quote.session == prior.session && quote.underlying == prior.underlying))) begin
      fail(cycle, $sformatf("series %0d: session %0d underlying %0d, attributes give session %0d underlying %0d", id,
                            quote.session, quote.underlying, now_attr.session, now_attr.underlying));
    end

    if (quote.quote == last_sent[id]) begin
      fail(cycle, $sformatf("series %0d sent twice without a new update (quote %h)", id, quote.quote));
    end

    // the same quote can be accepted more than once, and the latest of them is the one sent
    match = -1;
    for (int k = history[id].size() - 1; k >= 0; k--) begin
      if (history[id][k].quote == quote.quote) begin
        match = k;
        break;
      end
    end
    if (match < 0) begin
      fail(cycle, $sformatf("series %0d: quote %h is no update accepted since its last quote (%0d waiting)", id,
                            quote.quote, history[id].size()));
    end else begin
      for (int k = match + 1; k < history[id].size(); k++) begin
        if (cycle - history[id][k].cycle > STALE_LIMIT && history[id][k].quote != quote.quote) begin
          fail(cycle, $sformatf("series %0d: obsolete quote %h sent, update %h was accepted at cycle %0d", id,
                                quote.quote, history[id][k].quote, history[id][k].cycle));
          break;
        end
      end
    end

    level_ok = 0;
    scored = 0;
    levels = "";
    for (int k = 0; k < weights_since[id].size(); k++) begin
      score = staleness_score(quote.quote, last_sent[id], weights_since[id][k].price, weights_since[id][k].size);
      if (score != 0) scored = 1;
      if (score != 0 && score_level(score) == quote.level) level_ok = 1;
      levels = {levels, $sformatf(" %0d", score_level(score))};
    end
    if (!scored) fail(cycle, $sformatf("series %0d: quote %h scores 0 against the last quote %h", id, quote.quote, last_sent[id]));
    else if (!level_ok) fail(cycle, $sformatf("series %0d: level %0d, the score gives%s", id, quote.level, levels));

    if (!session_bucket[quote.session].take(cycle)) begin
      fail(cycle, $sformatf("series %0d sent without a token of session %0d", id, quote.session));
    end
    if (!underlying_of(int'(quote.underlying), cycle).take(cycle)) begin
      fail(cycle, $sformatf("series %0d sent without a token of underlying %0d", id, quote.underlying));
    end

    if (match >= 0) begin
      for (int k = 0; k <= match; k++) void'(history[id].pop_front());
    end
    last_sent[id] = quote.quote;
    last_sent_cycle[id] = cycle;
    last_sent_level[id] = quote.level;
    sent_count[id]++;
    weights_since[id].delete();
    weights_since[id].push_back(weights_of(now_attr));
    if (write_open[id]) weights_since[id].push_back(weights_of(attr_prior[id]));
    quotes_sent++;
    last_quote_cycle = cycle;
  endfunction

  // after a drain every series that the block should send has been sent
  function int check_drained(longint cycle);
    int lost;
    lost = 0;
    for (int id = 0; id < SERIES; id++) begin
      if (expects_send(id)) begin
        lost++;
        if (lost <= 10) begin
          fail(cycle, $sformatf("series %0d lost: quote %h waits, last quote %h sent at cycle %0d, level %0d", id,
                                theoretical[id], last_sent[id], last_sent_cycle[id], expected_level(id)));
        end else begin
          errors++;
        end
      end
    end
    return lost;
  endfunction

  function int count_waiting();
    int waiting;
    waiting = 0;
    for (int id = 0; id < SERIES; id++) begin
      if (expects_send(id)) waiting++;
    end
    return waiting;
  endfunction

endclass
