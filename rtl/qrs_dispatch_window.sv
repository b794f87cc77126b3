module qrs_dispatch_window
  import qrs_pkg::*;
#(
  parameter int AGES = SLOT_CYCLES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [BANKS-1:0]                     off_valid,
  input  logic [BANKS*LOCAL_SLICE_BITS-1:0]    off_slice,
  input  logic [BANKS*INDEX_BITS-1:0]          off_index,
  input  logic [BANKS*LEVEL_BITS-1:0]          off_level,
  input  logic [BANKS*SESSION_BITS-1:0]        off_session,
  input  logic [BANKS*UNDERLYING_BITS-1:0]     off_underlying,
  input  logic [BANKS*QUOTE_BITS-1:0]          off_quote,
  input  logic [BANKS-1:0]                     off_blocked,
  input  logic [1:0]                           sweep_due,
  input  logic [SESSIONS-1:0]                  session_ready,
  output logic [BANKS*UNDERLYING_BITS-1:0]     arrival_underlying,
  input  logic [BANKS-1:0]                     arrival_marked,
  output logic [AGES*BANKS-1:0]                eligible,
  output logic [AGES*BANKS*LEVEL_BITS-1:0]     level,
  input  logic [AGES*BANKS-1:0]                winner,
  input  logic                                 choose,
  output logic                                 chosen_valid,
  output logic [OE_BITS-SEQUENCE_BITS-1:0]     chosen_offer,
  output logic [1:0]                           chosen_age,
  input  logic                                 decision_valid,
  input  logic                                 decision_sent,
  input  logic [BANK_BITS-1:0]                 decision_bank,
  input  logic [1:0]                           decision_age,
  output logic [BANKS-1:0]                     vrd_valid,
  output logic [2*BANKS-1:0]                   vrd_kind
);

  // entry: index, local slice, quote, session, underlying, level
  localparam int ENTRY_BITS = INDEX_BITS + LOCAL_SLICE_BITS + QUOTE_BITS + SESSION_BITS + UNDERLYING_BITS + LEVEL_BITS;
  localparam int ENTRIES = AGES * BANKS;
  localparam int LAST = VERDICT_DELAY - 2;
  localparam int FIRST_DECISION = AGES;

  logic [BANKS-1:0]            arrived;
  logic [BANKS-1:0]            arrived_blocked;
  logic [ENTRY_BITS-1:0]       arrival [BANKS];
  logic [1:0]                  phase;
  logic                        position_clk [AGES][BANKS];
  logic [ENTRY_BITS-1:0]       selected [AGES][BANKS];
  logic [LEVEL_BITS-1:0]       held_level [1:AGES-1][BANKS];
  logic [BANKS-1:0]            held_file [1:AGES-1];
  logic [BANKS-1:0]            open_entry [AGES];
  logic [BANKS-1:0]            offered [LAST:1];
  logic [BANKS-1:0]            chosen [LAST:1];
  logic [BANKS-1:0]            sent [LAST:FIRST_DECISION+1];
  logic [BANKS-1:0]            blocked_now;
  logic [ENTRIES-1:0]          choice;
  logic                        choice_valid;
  logic [BANKS-1:0]            select [AGES];
  logic [ENTRY_BITS-1:0]       entry;
  logic [BANK_BITS-1:0]        entry_bank;
  logic [1:0]                  entry_age;
  logic [BANKS-1:0]            decided [AGES];

  // offer registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= off_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_blocked <= off_blocked;
    for (int b = 0; b < BANKS; b++) begin
      arrival[b] <= {off_index[INDEX_BITS*b +: INDEX_BITS], off_slice[LOCAL_SLICE_BITS*b +: LOCAL_SLICE_BITS],
                     off_quote[QUOTE_BITS*b +: QUOTE_BITS], off_session[SESSION_BITS*b +: SESSION_BITS],
                     off_underlying[UNDERLYING_BITS*b +: UNDERLYING_BITS], off_level[LEVEL_BITS*b +: LEVEL_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Each offer is copied once into the position of its arrival phase and stays there while its
  // choice can still be read, so the wide entries never shift.
  for (genvar p = 0; p < AGES; p++) begin : g_position
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      qrs_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrived[b] && (phase == 2'(p))),
        .test_enable (scan_en),
        .gated_clk   (position_clk[p][b])
      );

      logic [ENTRY_BITS-1:0] stored;

      always_ff @(posedge position_clk[p][b]) begin
        stored <= arrival[b];
      end

      assign selected[p][b] = select[p][b] ? stored : '0;
    end
  end

  // levels and bucket files by age for the arbiter
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      held_level[1][b] <= arrival[b][LEVEL_BITS-1:0];
      held_file[1][b] <= arrival[b][LEVEL_BITS];
      for (int a = 2; a < AGES; a++) begin
        held_level[a][b] <= held_level[a-1][b];
        held_file[a][b] <= held_file[a-1][b];
      end
    end
  end

  // An offer whose bucket file owes its sweep a cycle sits out this choice. The mask comes from
  // registers only, so the choose-and-mark loop keeps its length.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      open_entry[0][b] = arrived[b] && !sweep_due[arrival[b][LEVEL_BITS]];
      for (int a = 1; a < AGES; a++) begin
        open_entry[a][b] = offered[a][b] && !sweep_due[held_file[a][b]];
      end
    end
  end

  // An offer of a bucket that can give no token is throttled without a choice: an empty session, an
  // underlying marked here, or one that its bank flags.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arrival_underlying[UNDERLYING_BITS*b +: UNDERLYING_BITS] = arrival[b][LEVEL_BITS +: UNDERLYING_BITS];
      blocked_now[b] = !session_ready[arrival[b][LEVEL_BITS+UNDERLYING_BITS +: SESSION_BITS]] || arrival_marked[b] || arrived_blocked[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = open_entry[0][b] && !blocked_now[b];
      level[LEVEL_BITS*b +: LEVEL_BITS] = arrival[b][LEVEL_BITS-1:0];
      for (int a = 1; a < AGES; a++) begin
        eligible[a*BANKS+b] = open_entry[a][b] && !chosen[a][b];
        level[LEVEL_BITS*(a*BANKS+b) +: LEVEL_BITS] = held_level[a][b];
      end
    end
  end

  // offer state until the verdict, by cycles since arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST; k++) begin
        offered[k] <= '0;
        chosen[k] <= '0;
      end
    end else begin
      // a blocked offer counts as chosen and never sent, so it is throttled without a choice
      offered[1] <= arrived;
      chosen[1] <= (choose ? winner[BANKS-1:0] : '0) | (arrived & blocked_now);
      for (int k = 2; k <= LAST; k++) begin
        offered[k] <= offered[k-1];
        chosen[k] <= chosen[k-1];
      end
      for (int a = 1; a < AGES; a++) begin
        if (choose) begin
          chosen[a+1] <= chosen[a] | winner[a*BANKS +: BANKS];
        end
      end
    end
  end

  // the decision of an offer chosen at age a comes AGES cycles later, at a + AGES
  always_comb begin
    for (int a = 0; a < AGES; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        decided[a][b] = decision_valid && decision_sent && (decision_bank == BANK_BITS'(b)) && (decision_age == 2'(a));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = FIRST_DECISION + 1; k <= LAST; k++) begin
        sent[k] <= '0;
      end
    end else begin
      sent[FIRST_DECISION+1] <= decided[0];
      for (int k = FIRST_DECISION + 2; k <= LAST; k++) begin
        if (k - FIRST_DECISION - 1 < AGES) begin
          sent[k] <= sent[k-1] | decided[k-FIRST_DECISION-1];
        end else begin
          sent[k] <= sent[k-1];
        end
      end
    end
  end

  // verdicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= '0;
      vrd_kind <= '0;
    end else begin
      vrd_valid <= offered[LAST];
      for (int b = 0; b < BANKS; b++) begin
        if (!offered[LAST][b]) begin
          vrd_kind[2*b +: 2] <= 2'd0;
        end else if (!chosen[LAST][b]) begin
          vrd_kind[2*b +: 2] <= VERDICT_RETURNED;
        end else if (sent[LAST][b]) begin
          vrd_kind[2*b +: 2] <= VERDICT_SENT;
        end else begin
          vrd_kind[2*b +: 2] <= VERDICT_THROTTLED;
        end
      end
    end
  end

  // chosen offer, read from its position in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= choose;
    end
  end

  always_ff @(posedge clk) begin
    choice <= winner;
  end

  always_comb begin
    for (int p = 0; p < AGES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[p][b] = choice[int'(2'(phase - 2'd1 - 2'(p))) * BANKS + b];
      end
    end
  end

  always_comb begin
    entry = '0;
    entry_bank = '0;
    entry_age = '0;
    for (int p = 0; p < AGES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        entry = entry | selected[p][b];
        if (select[p][b]) begin
          entry_bank = entry_bank | BANK_BITS'(b);
        end
      end
    end
    for (int a = 0; a < AGES; a++) begin
      if (|choice[a*BANKS +: BANKS]) begin
        entry_age = entry_age | 2'(a);
      end
    end
  end

  assign chosen_valid = choice_valid;
  assign chosen_age = entry_age;
  assign chosen_offer = {entry[ENTRY_BITS-1 -: INDEX_BITS], entry_bank, entry[ENTRY_BITS-INDEX_BITS-1:0]};

  decision_for_chosen : assert property (@(posedge clk) disable iff (!rst_n)
    decision_valid |-> chosen[int'(decision_age) + FIRST_DECISION][decision_bank]);

endmodule
