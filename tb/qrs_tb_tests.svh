function automatic attr_t attr_with(int id, int underlying, int session, int price_weight, int size_weight, bit enable);
  attr_t word;
  word = '0;
  word.underlying = UNDERLYING_BITS'(underlying);
  word.session = SESSION_BITS'(session);
  word.price_weight = WEIGHT_BITS'(price_weight);
  word.size_weight = WEIGHT_BITS'(size_weight);
  word.enable = enable;
  return word;
endfunction

function automatic attr_t current_attr(int id);
  return model.software_fields(model.attr[id]);
endfunction

task automatic wait_quote_of(input int id, input int limit, output bit seen);
  wait_sent_since(id, model.sent_count[id], limit, seen);
endtask

task automatic wait_sent_since(input int id, input int count_before, input int limit, output bit seen);
  seen = 1'b0;
  repeat (limit) begin
    @(posedge clk);
    if (model.sent_count[id] != count_before) begin
      seen = 1'b1;
      break;
    end
  end
endtask

// the encoder stops taking quotes and the block uses up its credits on filler series
task automatic block_encoder();
  int filler;
  int waited;
  encoder_blocked = 1'b1;
  waited = 0;
  while (encoder_count < OE_CREDITS && waited < 4000) begin
    filler = random_range(0, 0, SERIES - 1);
    if (!model.expects_send(filler) && model.attr[filler].enable) send(0, filler, quote_at_level(filler, 30));
    wait_cycles(60);
    waited += 60;
  end
  if (encoder_count < OE_CREDITS) fail($sformatf("encoder not filled: %0d quotes held", encoder_count));
endtask

task automatic expect_state(input int id, input bit queued, input int level);
  attr_t word;
  logic [31:0] data;
  reg_read(16'(id), data);
  word = attr_t'(data);
  if (word.queued !== queued) fail($sformatf("series %0d reads queued %b, expected %b", id, word.queued, queued));
  if (queued && int'(word.scored_level) != level) fail($sformatf("series %0d reads scored level %0d, expected %0d", id, word.scored_level, level));
  if (queued && int'(word.level) < int'(word.scored_level)) fail($sformatf("series %0d reads level %0d below its scored level %0d", id, word.level, word.scored_level));
  if (model.software_fields(word) != current_attr(id)) fail($sformatf("series %0d reads %h, expected fields %h", id, data, current_attr(id)));
endtask

// throughput with both lanes at full rate and a credit every cycle
task automatic test_workload();
  longint first_quote;
  longint window;
  window = 4000;
  auto_mode = 0;
  auto_out_of_range = 1;
  auto_percent[0] = 100;
  auto_percent[1] = 100;
  wait_cycles(1500);
  first_quote = quote_count;
  wait_cycles(int'(window));
  $display("FIGURE quotes_per_cycle %0.4f", real'(quote_count - first_quote) / real'(window));
  drain();
  check_counters(0, 0);
endtask

// one update at a time, for every slice in every phase of the slot
task automatic test_latency();
  int id;
  int lane;
  bit seen;
  latency_active = 1'b1;
  for (int k = 0; k < 128; k++) begin
    id = series_id(k % SLICES, random_range(0, 0, SERIES_PER_SLICE - 1));
    lane = (k / 64) % 2;
    while (((cycle - core_release_cycle) % 8) != (k / SLICES) % 8) @(posedge clk);
    send(lane, id, quote_at_level(id, random_range(0, 2, 31)));
    wait_quote_of(id, 300, seen);
    if (!seen) fail($sformatf("update of series %0d on lane %0d never sent", id, lane));
    wait_cycles(random_range(0, 10, 30));
  end
  latency_active = 1'b0;
  $display("FIGURE uncontended_latency_cycles %0d", latency_max);
  drain();
  check_counters(0, 0);
endtask

task automatic test_registers();
  logic [15:0] unmapped [$] = '{16'h2009, 16'h200f, 16'h2014, 16'h2080, 16'h20ff, 16'h2102, 16'h21ff, 16'h2200,
                                16'h3000, 16'h4000, 16'h7fff, 16'h8000, 16'hc123, 16'hffff};
  logic [15:0] read_only [$] = '{16'h2010, 16'h2011, 16'h2012, 16'h2013, 16'h2100, 16'h2101};
  logic [31:0] data;
  int id;
  int slice;
  int index;
  int x;
  int count;
  bit seen;

  // reset values
  foreach (unmapped[k]) reg_expect(unmapped[k], 32'h0, '1);
  for (int k = 0; k < 24; k++) begin
    id = (k < 4) ? ((k == 0) ? 0 : (k == 1) ? 1 : (k == 2) ? SERIES - 1 : SERIES - 16) : random_range(0, 0, SERIES - 1);
    reg_expect(16'(id), default_attr(INDEX_BITS'(id >> SLICE_BITS)), '1);
  end
  for (int s = 0; s < SESSIONS; s++) reg_expect(DISPATCH_PAGE + 16'(s), 32'h0000_01ff, '1);
  reg_expect(DISPATCH_PAGE + 16'h8, 32'h0000_00ff, '1);
  check_counters(0, 0);

  // read and write every kind
  reg_write(16'(SERIES - 1), 32'hffff_ffff);
  reg_expect(16'(SERIES - 1), 32'h001f_ffff, '1);
  for (int k = 0; k < 24; k++) begin
    id = random_range(0, 0, SERIES - 1);
    reg_write(16'(id), {random_word(0)});
    reg_check(16'(id));
  end
  for (int s = 0; s < SESSIONS; s++) begin
    reg_write(DISPATCH_PAGE + 16'(s), random_word(0));
    reg_check(DISPATCH_PAGE + 16'(s));
  end
  reg_write(DISPATCH_PAGE + 16'h8, random_word(0));
  reg_check(DISPATCH_PAGE + 16'h8);
  foreach (read_only[k]) reg_write(read_only[k], 32'hffff_ffff);
  check_counters(0, 0);
  foreach (unmapped[k]) begin
    reg_write(unmapped[k], 32'hffff_ffff);
    reg_expect(unmapped[k], 32'h0, '1);
  end
  for (int s = 0; s < SESSIONS; s++) reg_check(DISPATCH_PAGE + 16'(s));
  reg_check(DISPATCH_PAGE + 16'h8);
  reg_check(16'(SERIES - 1));
  reg_check(16'h0000);
  for (int s = 0; s < SESSIONS; s++) reg_write(DISPATCH_PAGE + 16'(s), 32'h0000_01ff);
  reg_write(DISPATCH_PAGE + 16'h8, 32'h0000_00ff);
  for (int id2 = 0; id2 < SERIES; id2++) begin
    if (current_attr(id2) != default_attr(INDEX_BITS'(id2 >> SLICE_BITS))) reg_write(16'(id2), default_attr(INDEX_BITS'(id2 >> SLICE_BITS)));
  end

  // attribute writes into one slice while both lanes keep its queue full
  slice = random_range(0, 0, SLICES - 1);
  auto_mode = 1;
  auto_slice = slice;
  auto_percent[0] = 100;
  auto_percent[1] = 100;
  wait_cycles(200);
  for (int k = 0; k < 24; k++) begin
    index = random_range(0, 0, SERIES_PER_SLICE - 1);
    id = series_id(slice, index);
    reg_write(16'(id), attr_with(id, random_range(0, 0, UNDERLYINGS - 1), random_range(0, 0, SESSIONS - 1), 1, 1, 1'b1));
    reg_check(16'(id));
  end
  drain();
  check_counters(0, 0);
  for (int k = 0; k < 64; k++) begin
    id = series_id(slice, random_range(0, 0, SERIES_PER_SLICE - 1));
    send(k % 2, id, nearby_quote(id, 0));
  end
  drain();

  // a write that clears enable takes a queued series out, and one that sets it sends the series
  block_encoder();
  x = random_range(0, 0, SERIES - 1);
  send(1, x, quote_at_level(x, 25));
  wait_cycles(200);
  expect_state(x, 1'b1, 25);
  reg_write(16'(x), attr_with(x, current_attr(x).underlying, current_attr(x).session, 1, 1, 1'b0));
  expect_state(x, 1'b0, 0);
  encoder_blocked = 1'b0;
  wait_cycles(400);
  if (model.sent_count[x] != 0) fail($sformatf("disabled series %0d was sent", x));
  count = model.sent_count[x];
  reg_write(16'(x), attr_with(x, current_attr(x).underlying, current_attr(x).session, 1, 1, 1'b1));
  wait_sent_since(x, count, 400, seen);
  if (!seen) fail($sformatf("series %0d not sent after enable was set", x));
  drain();
  check_counters(0, 0);
endtask

task automatic test_locks();
  int target;
  int slice;
  int word;
  int id;
  bit seen;

  // back-to-back updates and configuration writes to one series
  for (int round = 0; round < 2; round++) begin
    target = random_range(0, 0, SERIES - 1);
    drain_period = (round == 0) ? 1 : 3;
    for (int k = 0; k < 300; k++) begin
      quote_t quote;
      quote = nearby_quote(target, 0);
      quote.bid_price = quote.bid_price + 16'(k * 97);
      send(k % 2, target, quote);
    end
    fork
      begin
        for (int k = 0; k < 16; k++) begin
          reg_write(16'(target), attr_with(target, random_range(0, 0, UNDERLYINGS - 1), random_range(0, 0, SESSIONS - 1), 1, 1, 1'b1));
          reg_check(16'(target));
        end
      end
      wait_lanes_idle();
    join
    drain();
    expect_state(target, 1'b0, 0);
  end

  // updates, picks and reinserts on one leaf word
  slice = random_range(0, 0, SLICES - 1);
  word = random_range(0, 0, 7);
  auto_ids.delete();
  for (int bit_index = 0; bit_index < 64; bit_index++) auto_ids.push_back(series_id(slice, word * 64 + bit_index));
  auto_mode = 2;
  for (int round = 0; round < 3; round++) begin
    auto_level = 18 + round;
    drain_period = 2 + round;
    drain_percent = 60;
    auto_percent[0] = 70;
    auto_percent[1] = 70;
    wait_cycles(1500);
    drain();
  end
  auto_level = -1;
  auto_mode = 0;

  // an update waiting for a returned series while the encoder has no credit
  block_encoder();
  target = random_range(0, 0, SERIES - 1);
  send(0, target, quote_at_level(target, 20));
  wait_cycles(100);
  send(1, target, quote_at_level(target, 28));
  wait_cycles(50);
  expect_state(target, 1'b1, 28);
  wait_cycles(500);
  encoder_blocked = 1'b0;
  wait_quote_of(target, 400, seen);
  if (!seen) fail($sformatf("series %0d not sent after the encoder resumed", target));
  drain();
  check_counters(0, 0);
endtask

// throttling and the bench's view of the token buckets
task automatic drain_session(input int session, input int depth);
  int id;
  int waited;
  longint last_count;
  watched_session = session;
  reg_write(DISPATCH_PAGE + 16'(session), {8'h00, 16'hffff, 8'(depth)});
  for (int k = 0; k < 300; k++) begin
    id = series_id(k % SLICES, session * 64 + k / SLICES);
    send(k % 2, id, quote_at_level(id, 10));
  end
  wait_lanes_idle();
  waited = 0;
  last_count = watched_session_quotes;
  while (waited < 400) begin
    wait_cycles(10);
    waited = (watched_session_quotes == last_count) ? waited + 10 : 0;
    last_count = watched_session_quotes;
  end
  for (int k = 0; k < 300; k++) begin
    id = series_id(k % SLICES, session * 64 + k / SLICES);
    if (model.expects_send(id)) send(k % 2, id, model.last_sent[id]);
  end
  wait_lanes_idle();
  wait_cycles(300);
  if (watched_session_quotes != last_count) fail($sformatf("session %0d sent after it was seen empty", session));
  model.session_bucket[session].empty(cycle);
endtask

task automatic one_token(input int session);
  reg_write(DISPATCH_PAGE + 16'(session), {8'h00, 16'd16, 8'd1});
  wait_cycles(100);
  reg_write(DISPATCH_PAGE + 16'(session), {8'h00, 16'hffff, 8'd1});
endtask

task automatic test_buckets();
  int target_session [3] = '{1, 2, 5};
  int target_underlying [3];
  int id;
  int filler;
  longint count_before;
  longint start;
  logic [31:0] throttled_before;
  logic [31:0] throttled_after;
  bit seen;

  // one token in one session and one underlying, with winners at distances 1, 2 and 3
  drain_session(1, 1);
  one_token(1);
  drain_session(2, 1);
  one_token(2);
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd15, 16'd1});
  target_underlying = '{64 * 1 + 40, 64 * 2 + 41, 64 * 5 + 42};
  for (int round = 0; round < 3; round++) begin
    watched_underlying = (round == 1) ? -1 : target_underlying[round];
    watched_session = (round == 2) ? -1 : target_session[round];
    watched_underlying_quotes = 0;
    watched_session_quotes = 0;
    for (int g = 0; g < SLICES; g++) begin
      if (round == 1) id = series_id(g, 64 * 2 + 20 + g);
      else id = series_id(g, target_underlying[round]);
      send(g % 2, id, quote_at_level(id, 20));
      for (int f = 0; f < round; f++) begin
        filler = series_id(g, 64 * (6 + f) + 4 * round + g % 4 + 16 * (g / 4) % 48);
        send(g % 2, filler, quote_at_level(filler, 20));
      end
    end
    wait_cycles(600);
    if (round != 1 && watched_underlying_quotes != 1) fail($sformatf("underlying %0d with one token sent %0d quotes", target_underlying[round], watched_underlying_quotes));
    if (round != 2 && watched_session_quotes != 1) fail($sformatf("session %0d with one token sent %0d quotes", target_session[round], watched_session_quotes));
  end
  watched_underlying = -1;
  watched_session = -1;
  reg_write(DISPATCH_PAGE + 16'h8, 32'h0000_00ff);
  for (int s = 0; s < SESSIONS; s++) reg_write(DISPATCH_PAGE + 16'(s), 32'h0000_01ff);
  drain();

  // one underlying held empty: its series keep their level, the rest flow, and it is sent once tokens return
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd15, 16'd16});
  watched_underlying = 300;
  auto_exclude_index = 300;
  for (int g = 0; g < SLICES; g++) send(g % 2, series_id(g, 300), quote_at_level(series_id(g, 300), 10));
  wait_cycles(300);
  for (int g = 0; g < SLICES; g++) send(g % 2, series_id(g, 300), quote_at_level(series_id(g, 300), 31));
  wait_lanes_idle();
  watched_underlying_quotes = 0;
  watched_other_quotes = 0;
  start = cycle;
  auto_mode = 0;
  auto_percent[0] = 100;
  auto_percent[1] = 100;
  wait_cycles(1000);
  if (watched_underlying_quotes == 0) expect_state(series_id(0, 300), 1'b1, 31);
  wait_cycles(1000);
  auto_percent[0] = 0;
  auto_percent[1] = 0;
  $display("empty underlying: %0d other quotes in %0d cycles", watched_other_quotes, cycle - start);
  if (real'(watched_other_quotes) < 0.6 * real'(cycle - start)) fail($sformatf("only %0d quotes in %0d cycles beside an empty underlying", watched_other_quotes, cycle - start));
  wait_lanes_idle();
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd0, 16'd16});
  wait_cycles(800);
  for (int g = 0; g < SLICES; g++) begin
    if (model.expects_send(series_id(g, 300))) fail($sformatf("series %0d of the empty underlying not sent after its tokens returned", series_id(g, 300)));
  end
  watched_underlying = -1;
  auto_exclude_index = -1;
  reg_write(DISPATCH_PAGE + 16'h8, 32'h0000_00ff);
  drain();

  // a session and an underlying idle past the wrap time, then full
  drain_session(6, 4);
  reg_write(DISPATCH_PAGE + 16'h6, {8'h00, 16'd1024, 8'd4});
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd15, 16'd32});
  for (int g = 0; g < SLICES; g++) reg_write(16'(series_id(g, 201)), attr_with(series_id(g, 201), 200, 3, 1, 1, 1'b1));
  for (int g = 0; g < SLICES; g++) begin
    send(0, series_id(g, 200), quote_at_level(series_id(g, 200), 12));
    send(1, series_id(g, 201), quote_at_level(series_id(g, 201), 12));
  end
  drain();
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd0, 16'd32});
  start = cycle;
  while (cycle < start + 65536 + 16) @(posedge clk);
  reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd15, 16'd32});
  reg_read(DISPATCH_PAGE + 16'h11, throttled_before);
  for (int g = 0; g < SLICES; g++) begin
    send(0, series_id(g, 200), quote_at_level(series_id(g, 200), 12));
    send(1, series_id(g, 201), quote_at_level(series_id(g, 201), 12));
  end
  for (int k = 0; k < 4; k++) send(k % 2, series_id(k, 6 * 64 + 50), quote_at_level(series_id(k, 6 * 64 + 50), 12));
  wait_lanes_idle();
  wait_cycles(400);
  reg_read(DISPATCH_PAGE + 16'h11, throttled_after);
  if (throttled_after != throttled_before) fail($sformatf("%0d offers throttled after the idle time, the buckets were not full", throttled_after - throttled_before));
  for (int g = 0; g < SLICES; g++) begin
    if (model.expects_send(series_id(g, 200)) || model.expects_send(series_id(g, 201))) fail($sformatf("underlying 200 series of slice %0d not sent after the idle time", g));
  end
  reg_write(DISPATCH_PAGE + 16'h8, 32'h0000_00ff);
  reg_write(DISPATCH_PAGE + 16'h6, 32'h0000_01ff);
  drain();
endtask

task automatic test_credit();
  int level [SLICES];
  int id;
  int base [BANKS];
  longint total;

  // credit stalls under traffic
  auto_mode = 0;
  auto_percent[0] = 60;
  auto_percent[1] = 60;
  for (int k = 0; k < 8; k++) begin
    encoder_blocked = 1'b1;
    wait_cycles(random_range(0, 100, 400));
    encoder_blocked = 1'b0;
    drain_period = random_range(0, 1, 4);
    drain_percent = random_range(0, 30, 100);
    wait_cycles(300);
  end
  drain();
  check_counters(0, 0);

  // credits beyond the encoder depth are counted and dropped
  extra_credits = 5;
  while (extra_credits > 0) wait_cycles(10);
  wait_cycles(20);
  check_counters(0, 0);
  for (int k = 0; k < 200; k++) begin
    id = random_range(0, 0, SERIES - 1);
    send(k % 2, id, nearby_quote(id, 0));
  end
  drain_period = 3;
  wait_lanes_idle();
  drain();

  // a credit every 8 cycles with queued series at a different level in every slice
  block_encoder();
  for (int g = 0; g < SLICES; g++) begin
    level[g] = 16 + (g * 7) % 16;
    order_level[g] = level[g];
    order_remaining[g] = 6;
    for (int k = 0; k < 6; k++) begin
      id = series_id(g, 100 + k * 37 + g);
      send(k % 2, id, quote_at_level(id, level[g]));
    end
  end
  wait_lanes_idle();
  wait_cycles(400);
  foreach (slice_quotes[g]) slice_quotes[g] = 0;
  order_active = 1'b1;
  drain_period = 8;
  encoder_blocked = 1'b0;
  wait_cycles(8 * (OE_CREDITS + 96 + 20));
  order_active = 1'b0;
  for (int g = 0; g < SLICES; g++) begin
    if (order_remaining[g] != 0) fail($sformatf("slice %0d still holds %0d of its series", g, order_remaining[g]));
  end
  drain();

  // a credit every fourth cycle, always in the same phase, with every slice busy at one level
  foreach (base[b]) base[b] = bank_quotes[b];
  total = quote_count;
  auto_level = 20;
  auto_percent[0] = 50;
  auto_percent[1] = 50;
  drain_period = 4;
  wait_cycles(3000);
  auto_level = -1;
  total = quote_count - total;
  for (int b = 0; b < BANKS; b++) begin
    if (real'(bank_quotes[b] - base[b]) < 0.1 * real'(total)) fail($sformatf("bank %0d sent %0d of %0d quotes with a credit every fourth cycle", b, bank_quotes[b] - base[b], total));
  end
  drain();
  check_counters(0, 0);
endtask

task automatic random_configuration(input bit buckets);
  int id;
  int choice;
  logic [31:0] data;
  choice = random_range(0, 0, 9);
  if (choice < 4) begin
    id = (auto_mode == 2) ? auto_ids[random_range(0, 0, auto_ids.size() - 1)] : random_range(0, 0, SERIES - 1);
    reg_write(16'(id), attr_with(id, random_range(0, 0, UNDERLYINGS - 1), random_range(0, 0, SESSIONS - 1),
                                 random_range(0, 0, 3), random_range(0, 0, 3), chance(0, 85)));
  end else if (choice < 6) begin
    reg_check(16'(random_range(0, 0, SERIES - 1)));
  end else if (choice < 7 && buckets) begin
    reg_write(DISPATCH_PAGE + 16'(random_range(0, 0, SESSIONS - 1)), {8'h00, 16'(random_range(0, 0, 24)), 8'(random_range(0, 1, 30))});
  end else if (choice < 8 && buckets) begin
    reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'(random_range(0, 0, 3)), 16'(random_range(0, 2, 64))});
  end else begin
    reg_read(16'(random_range(0, 16'h2000, 16'hffff)), data);
  end
endtask

task automatic restore_defaults();
  for (int s = 0; s < SESSIONS; s++) reg_write(DISPATCH_PAGE + 16'(s), 32'h0000_01ff);
  reg_write(DISPATCH_PAGE + 16'h8, 32'h0000_00ff);
endtask

task automatic random_traffic(input int cycles, input bit buckets);
  longint stop;
  stop = cycle + cycles;
  fork
    while (cycle < stop) begin
      auto_mode = random_range(1, 0, 2);
      auto_slice = random_range(1, 0, SLICES - 1);
      if (auto_mode == 2) begin
        auto_ids.delete();
        for (int k = 0; k < 32; k++) auto_ids.push_back(random_range(1, 0, SERIES - 1));
      end
      auto_out_of_range = random_range(1, 0, 3);
      auto_percent[0] = random_range(1, 0, 100);
      auto_percent[1] = random_range(1, 0, 100);
      encoder_blocked = chance(1, 15);
      drain_period = random_range(1, 1, 4);
      drain_percent = random_range(1, 40, 100);
      wait_cycles(random_range(1, 100, 600));
    end
    while (cycle < stop) begin
      random_configuration(buckets);
      wait_cycles(random_range(0, 10, 200));
    end
  join
  auto_percent[0] = 0;
  auto_percent[1] = 0;
  auto_mode = 0;
  encoder_blocked = 1'b0;
endtask

task automatic test_random();
  random_traffic(12000, 1'b1);
  restore_defaults();
  drain(1500);
  check_counters(0, 64'h7fff_ffff);
endtask

// the clk domain alone, in mid-traffic, with accesses right after the reset and after initialization
task automatic test_reset_core();
  logic [31:0] data;
  logic [31:0] written;
  int id;
  bit done;
  auto_exclude_index = SERIES_PER_SLICE - 1;
  for (int round = 0; round < 2; round++) begin
    id = series_id(random_range(0, 0, SLICES - 1), SERIES_PER_SLICE - 1);
    written = attr_with(id, random_range(0, 0, UNDERLYINGS - 1), random_range(0, 0, SESSIONS - 1), 1, 1, 1'b1);
    reg_write(DISPATCH_PAGE + 16'h3, {8'h00, 16'd20, 8'd5});
    reg_write(DISPATCH_PAGE + 16'h8, {12'h000, 4'd2, 16'd50});
    auto_mode = 0;
    auto_percent[0] = 80;
    auto_percent[1] = 80;
    drain_period = 2;
    wait_cycles(random_range(0, 500, 1500));
    fork
      begin
        if (round == 1) cfg_access(1'b1, 16'(id), written, data, done);
        else cfg_access(1'b0, TOP_PAGE, '0, data, done);
        if (!done) fail("register access across the core reset not completed");
      end
      begin
        wait_cycles(random_range(0, 0, 20));
        core_reset_pulse();
      end
    join
    while (!rst_n) @(posedge cfg_clk);
    reg_read(TOP_PAGE + 1, data);
    if (data[0] !== 1'b1) fail($sformatf("status reads %h after the first access past the core reset", data));
    if (round == 1) begin
      // the write met the reset: either outcome is read back and kept
      reg_read(16'(id), data);
      if (model.software_fields(attr_t'(data)) == model.software_fields(attr_t'(written))) begin
        model.write_begin(16'(id), written, cycle);
        model.write_end(16'(id), cycle);
      end else if (model.software_fields(attr_t'(data)) != current_attr(id)) begin
        fail($sformatf("series %0d reads %h after a write across the core reset", id, data));
      end
    end
    wait_cycles(1000);
    drain();
    check_counters(0, 0);
    for (int s = 0; s < SESSIONS; s++) reg_check(DISPATCH_PAGE + 16'(s));
    reg_check(DISPATCH_PAGE + 16'h8);
    for (int k = 0; k < 8; k++) reg_check(16'(random_range(0, 0, SERIES - 1)));
    for (int g = 0; g < SLICES; g++) send(g % 2, series_id(g, 77), quote_at_level(series_id(g, 77), 25));
    drain();
    check_counters(0, 0);
  end
  auto_exclude_index = -1;
endtask

// the register port alone, in each cycle of a transfer
task automatic test_reset_cfg();
  logic [15:0] address;
  logic [31:0] data;
  logic [31:0] value;
  bit done;
  int id;
  auto_mode = 0;
  auto_percent[0] = 30;
  auto_percent[1] = 30;
  for (int k = 0; k < 16; k++) begin
    id = random_range(0, 0, SERIES - 1);
    address = (k % 2) ? DISPATCH_PAGE + 16'h7 : 16'(id);
    value = (k % 2) ? {8'h00, 16'(random_range(0, 1, 4)), 8'(random_range(0, 100, 255))} :
                      attr_with(id, random_range(0, 0, UNDERLYINGS - 1), random_range(0, 0, SESSIONS - 1), 1, 1, 1'b1);
    fork
      cfg_access(1'b1, address, value, data, done);
      begin
        repeat (k) @(posedge cfg_clk);
        cfg_reset_pulse(CFG_PERIOD_NS * real'(random_range(0, 1, 9)) / 10.0);
      end
    join
    cfg_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("first access after the register port reset not completed"));
    else model.write_settle(address, data, cycle);
    wait_cycles(random_range(0, 20, 200));
  end
  restore_defaults();
  drain();
  check_counters(0, 0);
endtask

// both resets, together and overlapping, from a random state
task automatic test_reset_both();
  logic [31:0] data;
  bit done;
  for (int round = 0; round < 4; round++) begin
    random_traffic(random_range(0, 500, 2500), 1'b1);
    auto_percent[0] = 60;
    auto_percent[1] = 60;
    wait_cycles(100);
    @(posedge clk);
    #(period_ns / 4.0);
    case (round)
      0: fork
        core_reset_pulse();
        cfg_reset_pulse(0.0);
      join
      1: fork
        cfg_reset_pulse(0.0);
        begin
          #(7.0);
          core_reset_pulse();
        end
      join
      2: fork
        core_reset_pulse();
        cfg_reset_pulse(period_ns);
      join
      default: fork
        cfg_reset_pulse(0.0);
        begin
          #(CFG_RESET_MIN_NS - period_ns);
          core_reset_pulse();
        end
      join
    endcase
    reg_read(TOP_PAGE + 1, data);
    if (data[0] !== 1'b1) fail($sformatf("status reads %h after both resets", data));
    wait_cycles(1500);
    drain();
    check_counters(0, 0);
    for (int s = 0; s < SESSIONS; s++) reg_expect(DISPATCH_PAGE + 16'(s), 32'h0000_01ff, '1);
    reg_expect(DISPATCH_PAGE + 16'h8, 32'h0000_00ff, '1);
    for (int k = 0; k < 8; k++) reg_check(16'(random_range(0, 0, SERIES - 1)));
  end
endtask
