// The refill phase of a bucket against the bench's cycle count is not visible at the ports, so the bucket is kept
// once for every phase that the quotes seen so far still allow. A quote fails only when no phase had a token.
class qrs_bucket;

  int period;
  int depth;
  bit clamp_on_take;
  int tokens[];
  longint last_cycle;

  function new(int period, int depth, longint cycle);
    this.period = (period < 1) ? 1 : period;
    this.depth = depth;
    this.tokens = new[this.period];
    foreach (tokens[phase]) tokens[phase] = depth;
    last_cycle = cycle;
  endfunction

  // refills of one phase in the cycles up to and including cycle
  function automatic longint refills_until(longint cycle, int phase);
    if (cycle < phase) return 0;
    return (cycle - phase) / period + 1;
  endfunction

  function void advance(longint cycle);
    longint gained;
    longint filled;
    if (cycle <= last_cycle) return;
    foreach (tokens[phase]) begin
      if (tokens[phase] < 0) continue;
      gained = refills_until(cycle, phase) - refills_until(last_cycle, phase);
      if (gained == 0) continue;
      filled = longint'(tokens[phase]) + gained;
      if (filled > depth) filled = depth;
      if (filled > tokens[phase]) tokens[phase] = int'(filled);
    end
    last_cycle = cycle;
  endfunction

  function int most(longint cycle);
    int best;
    advance(cycle);
    best = -1;
    foreach (tokens[phase]) begin
      if (tokens[phase] > best) best = tokens[phase];
    end
    return best;
  endfunction

  function int least(longint cycle);
    int low;
    advance(cycle);
    low = 1 << 30;
    foreach (tokens[phase]) begin
      if (tokens[phase] >= 0 && tokens[phase] < low) low = tokens[phase];
    end
    return low;
  endfunction

  // one token for a quote; returns 0 when no phase could have sent it, and then goes on from the phases alive alive_tokens
  function bit take(longint cycle);
    bit possible;
    int alive_tokens [];
    advance(cycle);
    alive_tokens = tokens;
    possible = 0;
    foreach (tokens[phase]) begin
      if (clamp_on_take && tokens[phase] > depth) tokens[phase] = depth;
      if (tokens[phase] > 0) begin
        tokens[phase]--;
        possible = 1;
      end else begin
        tokens[phase] = -1;
      end
    end
    if (!possible) begin
      foreach (tokens[phase]) tokens[phase] = (alive_tokens[phase] >= 0) ? 0 : -1;
    end
    return possible;
  endfunction

  // new settings: the phase is lost, and every phase starts from the most tokens any phase had
  function void configure(int period, int depth, longint cycle);
    int start;
    start = most(cycle);
    if (start < 0) start = 0;
    this.period = (period < 1) ? 1 : period;
    this.depth = depth;
    tokens = new[this.period];
    foreach (tokens[phase]) tokens[phase] = start;
    last_cycle = cycle;
  endfunction

  // the refill counter restarted somewhere in [low, high], so only the phases of those cycles remain
  function void restart(longint low, longint high);
    bit possible [];
    longint phase_of;
    if (high < low || high - low + 1 >= period) return;
    possible = new[period];
    for (longint t = low; t <= high; t++) begin
      phase_of = t % period;
      if (phase_of < 0) phase_of += period;
      possible[phase_of] = 1'b1;
    end
    foreach (tokens[phase]) begin
      if (!possible[phase]) tokens[phase] = -1;
    end
  endfunction

  function void fill(longint cycle);
    foreach (tokens[phase]) tokens[phase] = depth;
    last_cycle = cycle;
  endfunction

  // the bench saw the bucket empty: a series of it was still held after a refill would have released it
  function void empty(longint cycle);
    advance(cycle);
    foreach (tokens[phase]) begin
      if (tokens[phase] > 0) tokens[phase] = 0;
    end
  endfunction

endclass
