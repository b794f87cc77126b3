module qrs_slice_queue
  import qrs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  quote_t push_quote,
  input  logic pop,
  output logic head_valid,
  output logic [INDEX_BITS-1:0] head_index,
  output quote_t head_quote,
  output logic credit
);

  localparam int POINTER_BITS = $clog2(SLICE_QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [INDEX_BITS-1:0] entry_index [SLICE_QUEUE_DEPTH];
  quote_t entry_quote [SLICE_QUEUE_DEPTH];

  // entries
  for (genvar e = 0; e < SLICE_QUEUE_DEPTH; e++) begin : gen_entry
    logic entry_clk;
    logic [INDEX_BITS-1:0] index_q;
    quote_t quote_q;

    qrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index_q <= push_index;
      quote_q <= push_quote;
    end

    assign entry_index[e] = index_q;
    assign entry_quote[e] = quote_q;
  end

  // pointers and credit
  // The read pointer and the count follow a pop one cycle late, off the grant path. A pop comes once a slot,
  // so both are up to date long before the next one.
  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      popped <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (popped) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(popped);
      popped <= pop;
      credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_index = entry_index[read_pointer];
  assign head_quote = entry_quote[read_pointer];

  // the ingress sends only against credits
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> ((count - (POINTER_BITS + 1)'(popped)) < (POINTER_BITS + 1)'(SLICE_QUEUE_DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> (head_valid && !popped));

endmodule
