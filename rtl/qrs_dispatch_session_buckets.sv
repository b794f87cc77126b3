module qrs_dispatch_session_buckets
  import qrs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SESSIONS*8-1:0]        depth,
  input  logic [SESSIONS*16-1:0]       interval,
  input  logic [SESSIONS-1:0]          restart,
  input  logic [SESSION_BITS-1:0]      session,
  input  logic                         take,
  output logic                         ready,
  output logic [SESSIONS-1:0]          nonempty
);

  logic [7:0]  tokens [SESSIONS];
  logic        nonzero [SESSIONS];
  logic [15:0] countdown [SESSIONS];
  logic [15:0] reload [SESSIONS];
  logic        refill [SESSIONS];
  logic [8:0]  kept [SESSIONS];
  logic [8:0]  spent [SESSIONS];
  logic [7:0]  kept_limited [SESSIONS];
  logic [7:0]  spent_limited [SESSIONS];
  logic        take_session [SESSIONS];

  // one token every interval cycles, an interval of 0 counting as 1
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      reload[s] = (interval[16*s +: 16] == 16'd0) ? 16'd0 : interval[16*s +: 16] - 16'd1;
    end
  end

  // refill is registered, from the count one cycle early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SESSIONS; s++) begin
        countdown[s] <= '0;
        refill[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (restart[s] || refill[s]) begin
          countdown[s] <= reload[s];
          refill[s] <= (reload[s] == 16'd0);
        end else begin
          countdown[s] <= countdown[s] - 16'd1;
          refill[s] <= (countdown[s] == 16'd1);
        end
      end
    end
  end

  // next count with and without a take, so the late take only selects
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      kept[s] = {1'b0, tokens[s]} + {8'd0, refill[s]};
      spent[s] = kept[s] - 9'd1;
      kept_limited[s] = (kept[s] > {1'b0, depth[8*s +: 8]}) ? depth[8*s +: 8] : kept[s][7:0];
      spent_limited[s] = (spent[s] > {1'b0, depth[8*s +: 8]}) ? depth[8*s +: 8] : spent[s][7:0];
      take_session[s] = take && (session == s[SESSION_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SESSIONS; s++) begin
        tokens[s] <= 8'd255;
        nonzero[s] <= 1'b1;
      end
    end else begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (take_session[s]) begin
          tokens[s] <= spent_limited[s];
          nonzero[s] <= (spent_limited[s] != 8'd0);
        end else begin
          tokens[s] <= kept_limited[s];
          nonzero[s] <= (kept_limited[s] != 8'd0);
        end
      end
    end
  end

  assign ready = nonzero[session];

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      nonempty[s] = nonzero[s];
    end
  end

  for (genvar s = 0; s < SESSIONS; s++) begin : g_check
    no_take_from_empty : assert property (@(posedge clk) disable iff (!rst_n)
      take_session[s] |-> (tokens[s] != 8'd0));
    refill_at_zero : assert property (@(posedge clk) disable iff (!rst_n)
      refill[s] == (countdown[s] == 16'd0));
    never_above_depth : assert property (@(posedge clk) disable iff (!rst_n)
      restart[s] || (tokens[s] <= depth[8*s +: 8]));
  end

endmodule
