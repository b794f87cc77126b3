module qrs_ingress
  import qrs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              pe0_valid,
  output logic                              pe0_ready,
  input  logic [UPDATE_BITS-1:0]            pe0_data,
  input  logic                              pe1_valid,
  output logic                              pe1_ready,
  input  logic [UPDATE_BITS-1:0]            pe1_data,

  input  logic [BANKS:0]                    init_done,

  output logic [BANKS-1:0]                  upd_valid,
  output logic [BANKS*LOCAL_SLICE_BITS-1:0] upd_slice,
  output logic [BANKS*INDEX_BITS-1:0]       upd_index,
  output logic [BANKS*QUOTE_BITS-1:0]       upd_quote,
  input  logic [SLICES-1:0]                 upd_credit,

  output logic [31:0]                       dropped_count
);

  localparam int LANES = 2;
  localparam int CREDIT_BITS = $clog2(SLICE_QUEUE_DEPTH + 1);

  // positions inside a lane
  localparam int SKID = 0;
  localparam int LANE = 1;

  logic region_rst_n;
  logic [BANKS:0] init_seen;
  logic accepting;

  logic [LANES-1:0] pe_valid;
  logic [LANES-1:0] pe_ready;
  update_t [LANES-1:0] pe_data;

  logic [LANES-1:0] take;
  logic [LANES-1:0] skid_load;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] skid_valid;
  update_t [LANES-1:0] lane_update;
  update_t [LANES-1:0] skid_update;

  logic [LANES-1:0] head_valid;
  update_t [LANES-1:0] head;
  logic [LANES-1:0] head_position;
  logic [LANES-1:0] head_drop;
  logic [LANES-1:0][SLICE_BITS-1:0] head_slice;
  logic [LANES-1:0][BANK_BITS-1:0] head_bank;
  logic [LANES-1:0] head_credit;
  logic [LANES-1:0] second_valid;
  logic [LANES-1:0] second_drop;
  logic [LANES-1:0][SLICE_BITS-1:0] second_slice;

  logic [1:0][1:0] age;
  logic [1:0][1:0] age_next;
  logic head0_first;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] want;
  logic bank_conflict;
  logic [LANES-1:0] send;
  logic [LANES-1:0] go;

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [SLICES-1:0] credit_returned;
  logic [LANES-1:0] dropped;

  // region reset and initialization
  always_ff @(posedge clk) begin
    region_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      init_seen <= '0;
      accepting <= 1'b0;
    end else begin
      init_seen <= init_done;
      accepting <= &init_seen;
    end
  end

  // lanes
  assign pe_valid = {pe1_valid, pe0_valid};
  assign pe_data = {pe1_data, pe0_data};
  // The retimed reset reaches the lanes two edges after rst_n falls. Ready is also gated with the
  // synchronizer's output, which falls at once, so no transfer is taken during a reset.
  assign pe0_ready = pe_ready[0] && rst_n;
  assign pe1_ready = pe_ready[1] && rst_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    qrs_ingress_lane u_lane (
      .clk         (clk),
      .rst_n       (region_rst_n),
      .scan_en     (scan_en),
      .accepting   (accepting),
      .pe_valid    (pe_valid[lane]),
      .pe_ready    (pe_ready[lane]),
      .pe_data     (pe_data[lane]),
      .go          (go[lane]),
      .take        (take[lane]),
      .skid_load   (skid_load[lane]),
      .lane_valid  (lane_valid[lane]),
      .skid_valid  (skid_valid[lane]),
      .lane_update (lane_update[lane]),
      .skid_update (skid_update[lane])
    );

    assign head_valid[lane] = skid_valid[lane] || lane_valid[lane];
    assign head_position[lane] = !skid_valid[lane];
    assign head[lane] = skid_valid[lane] ? skid_update[lane] : lane_update[lane];
    assign head_drop[lane] = |head[lane].id[FIELD_BITS-1:ID_BITS];
    assign head_slice[lane] = head[lane].id[SLICE_BITS-1:0];
    assign head_bank[lane] = head_slice[lane][SLICE_BITS-1:LOCAL_SLICE_BITS];
    assign head_credit[lane] = |credit_count[head_slice[lane]];

    assign second_valid[lane] = skid_valid[lane] && lane_valid[lane];
    assign second_drop[lane] = |lane_update[lane].id[FIELD_BITS-1:ID_BITS];
    assign second_slice[lane] = lane_update[lane].id[SLICE_BITS-1:0];
  end

  // handshake order between the lanes
  // age[p0][p1] is set when the lane 0 entry at position p0 was taken no later than the lane 1 entry at p1
  function automatic logic age_after(input logic fresh0, input logic from0, input logic fresh1, input logic from1, input logic [1:0][1:0] age_now);
    if (fresh0) begin
      return fresh1;
    end
    if (fresh1) begin
      return 1'b1;
    end
    return age_now[from0][from1];
  endfunction

  assign age_next[SKID][SKID] = age_after(1'b0, skid_load[0], 1'b0, skid_load[1], age);
  assign age_next[SKID][LANE] = age_after(1'b0, skid_load[0], take[1], 1'(LANE), age);
  assign age_next[LANE][SKID] = age_after(take[0], 1'(LANE), 1'b0, skid_load[1], age);
  assign age_next[LANE][LANE] = age_after(take[0], 1'(LANE), take[1], 1'(LANE), age);

  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      age <= '0;
    end else begin
      age <= age_next;
    end
  end

  // steering
  // a head waits behind an older update to its slice that sits second in the other lane
  assign head0_first = age[head_position[0]][head_position[1]];
  assign blocked[0] = second_valid[1] && !second_drop[1] && second_slice[1] == head_slice[0] && !age[head_position[0]][LANE];
  assign blocked[1] = second_valid[0] && !second_drop[0] && second_slice[0] == head_slice[1] && age[LANE][head_position[1]];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_want
    assign want[lane] = head_valid[lane] && !head_drop[lane] && head_credit[lane] && !blocked[lane];
  end

  assign bank_conflict = want[0] && want[1] && head_bank[0] == head_bank[1];
  assign send[0] = want[0] && !(bank_conflict && !head0_first);
  assign send[1] = want[1] && !(bank_conflict && head0_first);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_go
    assign go[lane] = send[lane] || (head_valid[lane] && head_drop[lane]);
  end

  // slice credits
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= upd_credit;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_credit
    logic spent;

    assign spent = (send[0] && head_slice[0] == SLICE_BITS'(slice)) || (send[1] && head_slice[1] == SLICE_BITS'(slice));

    always_ff @(posedge clk) begin
      if (!region_rst_n) begin
        credit_count[slice] <= CREDIT_BITS'(SLICE_QUEUE_DEPTH);
      end else begin
        credit_count[slice] <= credit_count[slice] - CREDIT_BITS'(spent) + CREDIT_BITS'(credit_returned[slice]);
      end
    end
  end

  // bank update registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [LANES-1:0] to_bank;
    logic bank_clk;
    update_t chosen;
    logic [LOCAL_SLICE_BITS-1:0] slice;
    logic [INDEX_BITS-1:0] index;
    logic [QUOTE_BITS-1:0] quote;

    assign to_bank[0] = send[0] && head_bank[0] == BANK_BITS'(bank);
    assign to_bank[1] = send[1] && head_bank[1] == BANK_BITS'(bank);
    assign chosen = to_bank[0] ? head[0] : head[1];

    always_ff @(posedge clk) begin
      if (!region_rst_n) begin
        upd_valid[bank] <= 1'b0;
      end else begin
        upd_valid[bank] <= |to_bank;
      end
    end

    qrs_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (|to_bank),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      slice <= chosen.id[LOCAL_SLICE_BITS-1:0];
      index <= chosen.id[ID_BITS-1:SLICE_BITS];
      quote <= chosen.quote;
    end

    assign upd_slice[bank*LOCAL_SLICE_BITS +: LOCAL_SLICE_BITS] = slice;
    assign upd_index[bank*INDEX_BITS +: INDEX_BITS] = index;
    assign upd_quote[bank*QUOTE_BITS +: QUOTE_BITS] = quote;
  end

  // dropped ids
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      dropped <= '0;
      dropped_count <= '0;
    end else begin
      dropped <= head_valid & head_drop;
      dropped_count <= dropped_count + 32'(dropped[0]) + 32'(dropped[1]);
    end
  end

endmodule
