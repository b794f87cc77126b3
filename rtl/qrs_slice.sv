module qrs_slice
  import qrs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] phase_offset,
  output logic init_done,
  input  logic upd_valid,
  input  logic [INDEX_BITS-1:0] upd_index,
  input  quote_t upd_quote,
  output logic upd_credit,
  input  logic vrd_valid,
  input  logic [1:0] vrd_kind,
  input  logic vrd_release,
  input  logic cb_req,
  input  logic cb_we,
  input  logic [INDEX_BITS-1:0] cb_index,
  input  logic [31:0] cb_wdata,
  output logic cb_ack,
  output logic [31:0] cb_rdata,
  output logic off_valid,
  output logic [INDEX_BITS-1:0] off_index,
  output logic [LEVEL_BITS-1:0] off_level,
  output logic [SESSION_BITS-1:0] off_session,
  output logic [UNDERLYING_BITS-1:0] off_underlying,
  output quote_t off_quote,
  output logic [UNDERLYING_BITS-1:0] next_underlying
);

  // An offer stays in flight from its pick turn to the verdict turn four slots later, so five entries are live
  // between the fifth pick and the first verdict.
  localparam int FLIGHT_ENTRIES = VERDICT_DELAY / SLOT_CYCLES + 2;
  localparam int FLIGHT_BITS = $clog2(FLIGHT_ENTRIES);
  localparam int MACRO_ADDRESS_BITS = INDEX_BITS - 1;

  // slot turns: turn 0 is the cycle in which this slice's offer is on the bank pins
  logic [SLOT_CYCLES-1:0] turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= SLOT_CYCLES'(1) << (2'd0 - phase_offset);
    end else begin
      turn <= {turn[SLOT_CYCLES-2:0], turn[SLOT_CYCLES-1]};
    end
  end

  // initialization sweep
  logic [MACRO_ADDRESS_BITS-1:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
      init_done <= init_count == MACRO_ADDRESS_BITS'(INIT_CYCLES - 1);
    end
  end

  // input queue
  logic head_valid;
  logic [INDEX_BITS-1:0] head_index;
  quote_t head_quote;
  logic pop;

  qrs_slice_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (upd_valid),
    .push_index (upd_index),
    .push_quote (upd_quote),
    .pop        (pop),
    .head_valid (head_valid),
    .head_index (head_index),
    .head_quote (head_quote),
    .credit     (upd_credit)
  );

  // in-flight table
  logic [FLIGHT_BITS-1:0] flight_pointer;
  logic [FLIGHT_BITS-1:0] flight_latest;
  logic [FLIGHT_ENTRIES-1:0] flight_valid;
  logic [INDEX_BITS-1:0] flight_index [FLIGHT_ENTRIES];
  attr_t flight_attr [FLIGHT_ENTRIES];
  quote_t flight_quote [FLIGHT_ENTRIES];
  logic chosen_valid;
  logic [INDEX_BITS-1:0] chosen_index;
  attr_t offer_attr;
  quote_t offer_quote;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_pointer <= '0;
      flight_latest <= '0;
      flight_valid <= '0;
    end else begin
      if (turn[1]) begin
        flight_valid[flight_pointer] <= chosen_valid;
        flight_latest <= flight_pointer;
        flight_pointer <= (flight_pointer == FLIGHT_BITS'(FLIGHT_ENTRIES - 1)) ? '0 : flight_pointer + 1'b1;
      end
      if (turn[3]) begin
        flight_valid[flight_pointer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn[1]) begin
      flight_index[flight_pointer] <= chosen_index;
    end
  end

  for (genvar e = 0; e < FLIGHT_ENTRIES; e++) begin : gen_flight
    logic entry_clk;
    attr_t attr_q;
    quote_t quote_q;

    qrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (turn[2] && chosen_valid && flight_latest == FLIGHT_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      attr_q <= offer_attr;
      quote_q <= offer_quote;
    end

    assign flight_attr[e] = attr_q;
    assign flight_quote[e] = quote_q;
  end

  // offer, held for the bank from turn 3
  assign off_valid = flight_valid[flight_latest];
  assign off_index = flight_index[flight_latest];
  assign off_level = flight_attr[flight_latest].scored_level;
  assign off_session = flight_attr[flight_latest].session;
  assign off_underlying = flight_attr[flight_latest].underlying;
  assign off_quote = flight_quote[flight_latest];

  // the underlying of the offer that is held in the next cycle, for the bank's lookup
  assign next_underlying = offer_attr.underlying;

  // verdicts reach the slice in turn 1 and are applied in turn 3
  logic verdict_valid_q;
  logic [1:0] verdict_kind_q;
  logic answer_valid;
  logic [INDEX_BITS-1:0] answer_index;
  attr_t answer_attr;
  quote_t answer_quote;
  logic verdict_sent;
  logic verdict_throttled;
  logic return_request;
  logic [LEVEL_BITS-1:0] return_level;
  logic sent_q;
  logic relevel_q;
  logic [LEVEL_BITS-1:0] verdict_level_q;

  always_ff @(posedge clk) begin
    if (turn[1]) begin
      verdict_valid_q <= vrd_valid;
      verdict_kind_q <= vrd_kind;
    end
  end

  // a valid offer without a verdict is taken back as returned, so the series is never lost
  assign answer_valid = flight_valid[flight_pointer];
  assign answer_index = flight_index[flight_pointer];
  assign answer_attr = flight_attr[flight_pointer];
  assign answer_quote = flight_quote[flight_pointer];
  assign verdict_sent = verdict_valid_q && verdict_kind_q == VERDICT_SENT;
  assign verdict_throttled = verdict_valid_q && verdict_kind_q == VERDICT_THROTTLED;
  assign return_request = turn[3] && answer_valid && !verdict_sent;
  assign return_level = verdict_throttled ? LEVEL_BITS'(BACKOFF_LEVEL) : answer_attr.scored_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      relevel_q <= 1'b0;
    end else begin
      sent_q <= turn[3] && answer_valid && verdict_sent;
      relevel_q <= turn[3] && answer_valid && !verdict_sent && answer_attr.level != return_level;
    end
  end

  // the attribute word follows the series into the back-off level and out of it
  always_ff @(posedge clk) begin
    if (turn[3]) begin
      verdict_level_q <= verdict_sent ? answer_attr.scored_level : return_level;
    end
  end

  logic access_valid;
  logic access_update;
  logic access_write;
  logic [INDEX_BITS-1:0] access_index;
  quote_t access_quote;

  // staleness structure, with throttled series at the back-off level
  logic [1:0] wait_valid;
  logic [2*INDEX_BITS-1:0] wait_index;
  logic pending_valid;
  logic [INDEX_BITS-1:0] pending_index;
  logic [LEVEL_BITS-1:0] pending_level;
  logic clear_request;
  logic set_request;
  logic [LEVELS-1:0] set_levels;

  qrs_slice_leaf u_leaf (
    .clk            (clk),
    .rst_n          (rst_n),
    .turn           (turn),
    .release_round  (vrd_release),
    .lock_valid     (pending_valid),
    .lock_index     (pending_index),
    .lock_level     (pending_level),
    .wait_valid     (wait_valid),
    .wait_index     (wait_index),
    .chosen_valid   (chosen_valid),
    .chosen_index   (chosen_index),
    .clear_request  (clear_request),
    .clear_level    (pending_level),
    .clear_index    (pending_index),
    .set_request    (set_request),
    .set_levels     (set_levels),
    .set_index      (pending_index),
    .return_request (return_request),
    .return_level   (return_level),
    .return_index   (answer_index)
  );

  // update and configuration pipeline
  logic [FLIGHT_ENTRIES:0] lock_valid;
  logic [(FLIGHT_ENTRIES+1)*INDEX_BITS-1:0] lock_index;
  attr_t update_attr;
  quote_t update_sent;
  quote_t update_theoretical;
  logic attr_write;
  attr_t attr_write_data;

  always_comb begin
    lock_valid = {chosen_valid, flight_valid};
    lock_index[FLIGHT_ENTRIES*INDEX_BITS +: INDEX_BITS] = chosen_index;
    for (int e = 0; e < FLIGHT_ENTRIES; e++) begin
      lock_index[e*INDEX_BITS +: INDEX_BITS] = flight_index[e];
    end
  end

  qrs_slice_update #(
    .LOCKS (FLIGHT_ENTRIES + 1)
  ) u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .turn             (turn),
    .enable           (init_done),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_quote       (head_quote),
    .pop              (pop),
    .cfg_request      (cb_req),
    .cfg_write        (cb_we),
    .cfg_index        (cb_index),
    .cfg_wdata        (attr_t'(cb_wdata)),
    .cfg_ack          (cb_ack),
    .cfg_rdata        (cb_rdata),
    .lock_valid       (lock_valid),
    .lock_index       (lock_index),
    .wait_valid       (wait_valid),
    .wait_index       (wait_index),
    .access_valid     (access_valid),
    .access_update    (access_update),
    .access_write     (access_write),
    .access_index     (access_index),
    .access_quote     (access_quote),
    .attr_data        (update_attr),
    .sent_data        (update_sent),
    .theoretical_data (update_theoretical),
    .pending_valid    (pending_valid),
    .pending_index    (pending_index),
    .pending_level    (pending_level),
    .clear_request    (clear_request),
    .set_request      (set_request),
    .set_levels       (set_levels),
    .attr_write       (attr_write),
    .attr_write_data  (attr_write_data)
  );

  // macro turns: 0 sent verdict write, 1 offer read, 2 update read, 3 update write
  logic [1:0] attr_ce;
  logic attr_we;
  logic [MACRO_ADDRESS_BITS-1:0] attr_address;
  attr_t attr_wdata [2];
  attr_t attr_rdata [2];
  logic [1:0] sent_ce;
  logic sent_we;
  logic [MACRO_ADDRESS_BITS-1:0] sent_address;
  quote_t sent_wdata;
  quote_t sent_rdata [2];
  logic [1:0] theoretical_ce;
  logic theoretical_we;
  logic [MACRO_ADDRESS_BITS-1:0] theoretical_address;
  quote_t theoretical_wdata;
  quote_t theoretical_rdata [2];
  attr_t answer_written;

  always_comb begin
    answer_written = answer_attr;
    answer_written.queued = !sent_q;
    answer_written.level = verdict_level_q;
    attr_ce = '0;
    attr_we = 1'b0;
    attr_address = access_index[MACRO_ADDRESS_BITS-1:0];
    sent_ce = '0;
    sent_we = 1'b0;
    sent_address = access_index[MACRO_ADDRESS_BITS-1:0];
    sent_wdata = answer_quote;
    theoretical_ce = '0;
    theoretical_we = 1'b0;
    theoretical_address = access_index[MACRO_ADDRESS_BITS-1:0];
    theoretical_wdata = access_quote;
    for (int m = 0; m < 2; m++) begin
      attr_wdata[m] = attr_write_data;
    end
    if (!init_done) begin
      attr_ce = '1;
      attr_we = 1'b1;
      attr_address = init_count;
      sent_ce = '1;
      sent_we = 1'b1;
      sent_address = init_count;
      sent_wdata = '0;
      theoretical_ce = '1;
      theoretical_we = 1'b1;
      theoretical_address = init_count;
      theoretical_wdata = '0;
      for (int m = 0; m < 2; m++) begin
        attr_wdata[m] = default_attr({m[0], init_count});
      end
    end else if (turn[0]) begin
      attr_ce[answer_index[INDEX_BITS-1]] = sent_q || relevel_q;
      attr_we = 1'b1;
      attr_address = answer_index[MACRO_ADDRESS_BITS-1:0];
      sent_ce[answer_index[INDEX_BITS-1]] = sent_q;
      sent_we = 1'b1;
      sent_address = answer_index[MACRO_ADDRESS_BITS-1:0];
      for (int m = 0; m < 2; m++) begin
        attr_wdata[m] = answer_written;
      end
    end else if (turn[1]) begin
      attr_ce[chosen_index[INDEX_BITS-1]] = chosen_valid;
      attr_address = chosen_index[MACRO_ADDRESS_BITS-1:0];
      theoretical_ce[chosen_index[INDEX_BITS-1]] = chosen_valid;
      theoretical_address = chosen_index[MACRO_ADDRESS_BITS-1:0];
    end else if (turn[2]) begin
      attr_ce[access_index[INDEX_BITS-1]] = access_valid;
      sent_ce[access_index[INDEX_BITS-1]] = access_valid && (access_update || access_write);
      theoretical_ce[access_index[INDEX_BITS-1]] = access_valid && (access_update || access_write);
      theoretical_we = access_update;
    end else begin
      attr_ce[pending_index[INDEX_BITS-1]] = attr_write;
      attr_we = 1'b1;
      attr_address = pending_index[MACRO_ADDRESS_BITS-1:0];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    qrs_sram_256x32 u_attr (
      .clk   (clk),
      .ce    (attr_ce[m]),
      .we    (attr_we),
      .addr  (attr_address),
      .wdata (attr_wdata[m]),
      .rdata (attr_rdata[m])
    );

    qrs_sram_256x64 u_sent (
      .clk   (clk),
      .ce    (sent_ce[m]),
      .we    (sent_we),
      .addr  (sent_address),
      .wdata (sent_wdata),
      .rdata (sent_rdata[m])
    );

    qrs_sram_256x64 u_theoretical (
      .clk   (clk),
      .ce    (theoretical_ce[m]),
      .we    (theoretical_we),
      .addr  (theoretical_address),
      .wdata (theoretical_wdata),
      .rdata (theoretical_rdata[m])
    );
  end

  // read data: offer reads land in turn 2, update reads in turn 3
  assign offer_attr = attr_rdata[chosen_index[INDEX_BITS-1]];
  assign offer_quote = theoretical_rdata[chosen_index[INDEX_BITS-1]];
  assign update_attr = attr_rdata[access_index[INDEX_BITS-1]];
  assign update_sent = sent_rdata[access_index[INDEX_BITS-1]];
  assign update_theoretical = theoretical_rdata[access_index[INDEX_BITS-1]];

  // every verdict answers a valid offer, and an offered series is not already in flight
  verdict_matches: assert property (@(posedge clk) disable iff (!rst_n) (turn[3] && init_done) |-> (verdict_valid_q == answer_valid));
  single_flight: assert property (@(posedge clk) disable iff (!rst_n) (turn[1] && chosen_valid) |-> !(|(flight_valid & ~(FLIGHT_ENTRIES'(1) << flight_pointer) & flight_match(chosen_index))));

  function automatic logic [FLIGHT_ENTRIES-1:0] flight_match(input logic [INDEX_BITS-1:0] index);
    for (int e = 0; e < FLIGHT_ENTRIES; e++) begin
      flight_match[e] = flight_index[e] == index;
    end
  endfunction

endmodule
