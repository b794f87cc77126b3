module qrs_dispatch
  import qrs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [DISPATCH_CHAINS-1:0]         scan_in,
  output logic [DISPATCH_CHAINS-1:0]         scan_out,
  output logic                               init_done,
  input  logic [BANKS-1:0]                   off_valid,
  input  logic [BANKS*LOCAL_SLICE_BITS-1:0]  off_slice,
  input  logic [BANKS*INDEX_BITS-1:0]        off_index,
  input  logic [BANKS*LEVEL_BITS-1:0]        off_level,
  input  logic [BANKS*SESSION_BITS-1:0]      off_session,
  input  logic [BANKS*UNDERLYING_BITS-1:0]   off_underlying,
  input  logic [BANKS*QUOTE_BITS-1:0]        off_quote,
  input  logic [BANKS-1:0]                   off_blocked,
  output logic [BANKS-1:0]                   vrd_valid,
  output logic [2*BANKS-1:0]                 vrd_kind,
  output logic [BANKS-1:0]                   vrd_release,
  output logic                               vrd_empty,
  output logic [UNDERLYING_BITS-1:0]         vrd_empty_underlying,
  output logic                               vrd_empty_clear,
  output logic                               qt_valid,
  output logic [OE_BITS-1:0]                 qt_data,
  input  logic                               credit,
  input  logic                               cb_req,
  input  logic                               cb_we,
  input  logic [7:0]                         cb_addr,
  input  logic [31:0]                        cb_wdata,
  output logic                               cb_ack,
  output logic [31:0]                        cb_rdata
);

  localparam int ENTRIES = SLOT_CYCLES * BANKS;
  localparam int OFFER_BITS = OE_BITS - SEQUENCE_BITS;
  localparam int CARRIED_BITS = OFFER_BITS + 2;
  localparam int UNDERLYING_LSB = LEVEL_BITS;
  localparam int SESSION_LSB = UNDERLYING_LSB + UNDERLYING_BITS;
  localparam int BANK_LSB = SESSION_LSB + SESSION_BITS + QUOTE_BITS + LOCAL_SLICE_BITS;
  localparam int RELEASE_DELAY = VERDICT_DELAY + 2 * SLOT_CYCLES;
  localparam int RELEASE_BITS = $clog2(RELEASE_DELAY);

  logic                          reset_n;
  logic [ENTRIES-1:0]            eligible;
  logic [ENTRIES*LEVEL_BITS-1:0] level;
  logic [ENTRIES-1:0]            winner;
  logic                          choose;
  logic                          available;
  logic                          chosen_valid;
  logic [OFFER_BITS-1:0]         chosen_offer;
  logic [1:0]                    chosen_age;
  logic                          read_valid;
  logic                          refill_valid;
  logic                          decide_valid;
  logic                          read_clk;
  logic                          refill_clk;
  logic                          decide_clk;
  logic                          quote_clk;
  logic [CARRIED_BITS-1:0]       read_carried;
  logic [CARRIED_BITS-1:0]       refill_carried;
  logic [CARRIED_BITS-1:0]       decide_carried;
  logic [OFFER_BITS-1:0]         decide_offer;
  logic                          underlying_ready;
  logic                          session_ready;
  logic                          sent;
  logic                          throttled;
  logic                          throttled_last;
  logic [SEQUENCE_BITS-1:0]      sequence_number;
  logic [4:0]                    credits_held;
  logic                          credit_error;
  logic [SESSIONS*8-1:0]         session_depth;
  logic [SESSIONS*16-1:0]        session_interval;
  logic [SESSIONS-1:0]           session_restart;
  logic [15:0]                   underlying_depth;
  logic [3:0]                    underlying_shift;
  logic [1:0]                    sweep_due;
  logic [SESSIONS-1:0]           session_nonempty;
  logic [SESSIONS-1:0]           session_nonempty_q;
  logic                          tick_advance;
  logic [19:0]                   underlying_config_q;
  logic                          mark_valid;
  logic [UNDERLYING_BITS-1:0]    mark_underlying;
  logic                          marks_clear;
  logic [BANKS*UNDERLYING_BITS-1:0] arrival_underlying;
  logic [BANKS-1:0]              arrival_marked;
  logic                          any_marked;
  logic                          release_event;
  logic                          release_pending;
  logic                          release_again;
  logic [RELEASE_BITS-1:0]       release_count;

  // the flow stitches the chains
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // offer window and arbitration
  qrs_dispatch_window u_window (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .off_valid      (off_valid),
    .off_slice      (off_slice),
    .off_index      (off_index),
    .off_level      (off_level),
    .off_session    (off_session),
    .off_underlying (off_underlying),
    .off_quote      (off_quote),
    .off_blocked    (off_blocked),
    .sweep_due      (sweep_due),
    .session_ready  (session_nonempty),
    .arrival_underlying (arrival_underlying),
    .arrival_marked (arrival_marked),
    .eligible       (eligible),
    .level          (level),
    .winner         (winner),
    .choose         (choose),
    .chosen_valid   (chosen_valid),
    .chosen_offer   (chosen_offer),
    .chosen_age     (chosen_age),
    .decision_valid (decide_valid),
    .decision_sent  (sent),
    .decision_bank  (decide_offer[BANK_LSB +: BANK_BITS]),
    .decision_age   (decide_carried[1:0]),
    .vrd_valid      (vrd_valid),
    .vrd_kind       (vrd_kind)
  );

  qrs_dispatch_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (reset_n),
    .eligible  (eligible),
    .level     (level),
    .available (available),
    .accept    (init_done),
    .winner    (winner),
    .choose    (choose)
  );

  qrs_dispatch_credit u_credit (
    .clk                 (clk),
    .rst_n               (reset_n),
    .credit              (credit),
    .choose              (choose),
    .spend               (qt_valid),
    .release_reservation (throttled_last),
    .available           (available),
    .held                (credits_held),
    .error               (credit_error)
  );

  // chosen offer through the bucket pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      refill_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= chosen_valid;
      refill_valid <= read_valid;
      decide_valid <= refill_valid;
    end
  end

  qrs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  qrs_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  qrs_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge read_clk) begin
    read_carried <= {chosen_offer, chosen_age};
  end

  always_ff @(posedge refill_clk) begin
    refill_carried <= read_carried;
  end

  always_ff @(posedge decide_clk) begin
    decide_carried <= refill_carried;
  end

  assign decide_offer = decide_carried[CARRIED_BITS-1:2];

  // buckets
  qrs_dispatch_underlying_buckets u_underlying (
    .clk               (clk),
    .rst_n             (reset_n),
    .access_valid      (chosen_valid),
    .access_underlying (chosen_offer[UNDERLYING_LSB +: UNDERLYING_BITS]),
    .take              (sent),
    .depth             (underlying_depth),
    .shift             (underlying_shift),
    .ready             (underlying_ready),
    .sweep_due         (sweep_due),
    .tick_advance      (tick_advance),
    .init_done         (init_done)
  );

  qrs_dispatch_session_buckets u_session (
    .clk      (clk),
    .rst_n    (reset_n),
    .depth    (session_depth),
    .interval (session_interval),
    .restart  (session_restart),
    .session  (decide_offer[SESSION_LSB +: SESSION_BITS]),
    .take     (sent),
    .ready    (session_ready),
    .nonempty (session_nonempty)
  );

  // decision
  assign sent = decide_valid && underlying_ready && session_ready;
  assign throttled = decide_valid && !sent;

  // underlyings found empty, until the next tick or a change of their register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_valid <= 1'b0;
      marks_clear <= 1'b0;
    end else begin
      mark_valid <= decide_valid && !underlying_ready;
      marks_clear <= (tick_advance && underlying_depth != 16'd0) || ({underlying_depth, underlying_shift} != underlying_config_q);
    end
  end

  always_ff @(posedge clk) begin
    mark_underlying <= decide_offer[UNDERLYING_LSB +: UNDERLYING_BITS];
    underlying_config_q <= {underlying_depth, underlying_shift};
  end

  qrs_dispatch_underlying_marks u_marks (
    .clk             (clk),
    .rst_n           (reset_n),
    .mark            (mark_valid),
    .mark_underlying (mark_underlying),
    .clear           (marks_clear),
    .lookup_underlying (arrival_underlying),
    .lookup_marked   (arrival_marked),
    .any_marked      (any_marked)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      session_nonempty_q <= '1;
    end else begin
      session_nonempty_q <= session_nonempty;
    end
  end

  // Every bank keeps the underlyings found empty and flags its offers of them, so the four marks here only
  // cover the cycles until a mark or a clear reaches the banks.
  assign vrd_empty = mark_valid;
  assign vrd_empty_underlying = mark_underlying;
  assign vrd_empty_clear = marks_clear;

  // A bucket that can give a token again releases the throttled series in every slice. The release leaves
  // after the verdicts of all offers looked up before the event, here or in a bank that has not yet seen a
  // clear, so that no series is throttled behind its release. An event during the count is served by a second
  // count.
  assign release_event = (|(session_nonempty & ~session_nonempty_q)) || (marks_clear && any_marked);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
      release_again <= 1'b0;
      release_count <= '0;
      vrd_release <= '0;
    end else begin
      vrd_release <= {BANKS{release_pending && release_count == RELEASE_BITS'(RELEASE_DELAY - 2)}};
      if (release_pending) begin
        release_count <= release_count + 1'b1;
        if (release_count == RELEASE_BITS'(RELEASE_DELAY - 2)) begin
          release_pending <= release_again || release_event;
          release_again <= 1'b0;
          release_count <= '0;
        end else if (release_event) begin
          release_again <= 1'b1;
        end
      end else if (release_event) begin
        release_pending <= 1'b1;
        release_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qt_valid <= 1'b0;
      throttled_last <= 1'b0;
      sequence_number <= '0;
    end else begin
      qt_valid <= sent;
      throttled_last <= throttled;
      sequence_number <= sequence_number + SEQUENCE_BITS'(qt_valid);
    end
  end

  // The count of quotes sent lags by one cycle, so a quote in the cycle after another adds it here.
  qrs_clock_gate u_quote_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (quote_clk)
  );

  always_ff @(posedge quote_clk) begin
    qt_data <= {sequence_number + SEQUENCE_BITS'(qt_valid), decide_offer};
  end

  // registers
  qrs_dispatch_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .cb_req           (cb_req),
    .cb_we            (cb_we),
    .cb_addr          (cb_addr),
    .cb_wdata         (cb_wdata),
    .cb_ack           (cb_ack),
    .cb_rdata         (cb_rdata),
    .session_depth    (session_depth),
    .session_interval (session_interval),
    .session_restart  (session_restart),
    .underlying_depth (underlying_depth),
    .underlying_shift (underlying_shift),
    .quote_sent       (qt_valid),
    .quote_throttled  (throttled_last),
    .credit_error     (credit_error),
    .credits_held     (credits_held)
  );

  // invariants
  // From a random start the retimed reset may already be high before the first reset, so the port itself
  // disables the checks too: the registers they read are cleared while rst_n is low.
  reservations_in_flight : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    (credits_held - u_credit.free) == (5'(chosen_valid) + 5'(read_valid) + 5'(refill_valid) + 5'(decide_valid) + 5'(qt_valid) + 5'(throttled_last)));
  no_offer_before_init : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    (|off_valid) |-> init_done);

endmodule
