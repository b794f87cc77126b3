module qrs_dispatch_arbiter
  import qrs_pkg::*;
#(
  parameter int AGES = SLOT_CYCLES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [AGES*BANKS-1:0]             eligible,
  input  logic [AGES*BANKS*LEVEL_BITS-1:0]  level,
  input  logic                              available,
  input  logic                              accept,
  output logic [AGES*BANKS-1:0]             winner,
  output logic                              choose
);

  // entry e holds the offer of bank e % BANKS that arrived e / BANKS cycles ago
  localparam int ENTRIES = AGES * BANKS;

  logic [BANK_BITS-1:0] last_bank;
  logic [BANK_BITS-1:0] rank [BANKS];
  logic [ENTRIES-1:0]   beats [ENTRIES];
  logic [BANK_BITS-1:0] winner_bank;

  // banks in round-robin order, starting after the last winner
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = BANK_BITS'(b) - last_bank - BANK_BITS'(1);
    end
  end

  // Only pairs are compared, so no 16-way maximum sits in the choose-and-mark loop.
  // The order is strict, so the lower triangle is the complement of the upper one.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      beats[i] = '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        logic [LEVEL_BITS-1:0] level_i;
        logic [LEVEL_BITS-1:0] level_j;
        logic                  tie_to_i;
        level_i = level[LEVEL_BITS*i +: LEVEL_BITS];
        level_j = level[LEVEL_BITS*j +: LEVEL_BITS];
        if ((i / BANKS) == (j / BANKS)) begin
          tie_to_i = rank[i % BANKS] < rank[j % BANKS];
        end else begin
          tie_to_i = 1'b0;
        end
        beats[i][j] = (level_i > level_j) || ((level_i == level_j) && tie_to_i);
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = eligible[i] && (&(~eligible | beats[i] | (ENTRIES'(1) << i)));
    end
  end

  assign choose = accept && available && (|eligible);

  always_comb begin
    winner_bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (winner[i]) begin
        winner_bank = winner_bank | BANK_BITS'(i % BANKS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= BANK_BITS'(BANKS - 1);
    end else if (choose) begin
      last_bank <= winner_bank;
    end
  end

  one_winner : assert property (@(posedge clk) disable iff (!rst_n)
    (|eligible) |-> $onehot(winner));

endmodule
