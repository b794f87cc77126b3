module qrs_slice_backoff
  import qrs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic insert,
  input  logic [INDEX_BITS-1:0] insert_index,
  input  logic consume,
  output logic head_valid,
  output logic [INDEX_BITS-1:0] head_index,
  input  logic search,
  input  logic [INDEX_BITS-1:0] search_index,
  output logic found
);

  // An entry is written at the pointer in the verdict turn and read back in the pick turn BACKOFF_SLOTS slots
  // later, so the table is a fixed delay and cannot overflow. One slot of the back-off is spent between the
  // verdict pins and the verdict turn and between the pick turn and the offer pins.
  localparam int BACKOFF_SLOTS = BACKOFF_CYCLES / SLOT_CYCLES - 1;
  localparam int POINTER_BITS = $clog2(BACKOFF_SLOTS);

  logic [POINTER_BITS-1:0] pointer;
  logic [BACKOFF_SLOTS-1:0] entry_valid;
  logic [INDEX_BITS-1:0] entry_index [BACKOFF_SLOTS];
  logic [BACKOFF_SLOTS-1:0] match;
  logic [BACKOFF_SLOTS-1:0] insert_match;

  // index search
  always_comb begin
    for (int e = 0; e < BACKOFF_SLOTS; e++) begin
      match[e] = entry_valid[e] && entry_index[e] == search_index;
      insert_match[e] = entry_valid[e] && entry_index[e] == insert_index;
    end
  end

  assign found = search && |match;
  assign head_valid = entry_valid[pointer];
  assign head_index = entry_index[pointer];

  // valid bits and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      entry_valid <= '0;
    end else begin
      if (search) begin
        entry_valid <= entry_valid & ~match;
      end
      if (consume) begin
        entry_valid[pointer] <= 1'b0;
      end
      if (advance) begin
        entry_valid[pointer] <= insert;
        pointer <= (pointer == POINTER_BITS'(BACKOFF_SLOTS - 1)) ? '0 : pointer + 1'b1;
      end
    end
  end

  // indices
  always_ff @(posedge clk) begin
    if (advance && insert) begin
      entry_index[pointer] <= insert_index;
    end
  end

  // the slot entry was consumed in the pick turn, and a series is parked at most once
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) advance |-> !entry_valid[pointer]);
  single_entry: assert property (@(posedge clk) disable iff (!rst_n) (advance && insert) |-> !(|insert_match));
  turns_apart: assert property (@(posedge clk) disable iff (!rst_n) !(advance && consume) && !(advance && search) && !(consume && search));

endmodule
