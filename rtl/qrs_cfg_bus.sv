module qrs_cfg_bus
  import qrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        request_level,
  input  logic                        request_we,
  input  logic [15:0]                 request_addr,
  input  logic [31:0]                 request_wdata,
  output logic                        answer_level,
  output logic [31:0]                 answer_data,

  input  logic [BANKS:0]              init_done,
  input  logic [31:0]                 dropped_count,

  output logic                        cb_we,
  output logic [LOCAL_SLICE_BITS-1:0] cb_slice,
  output logic [INDEX_BITS-1:0]       cb_index,
  output logic [7:0]                  cb_addr,
  output logic [31:0]                 cb_wdata,
  output logic [BANKS-1:0]            bank_cb_req,
  input  logic [BANKS-1:0]            bank_cb_ack,
  input  logic [BANKS*32-1:0]         bank_cb_rdata,
  output logic                        dispatch_cb_req,
  input  logic                        dispatch_cb_ack,
  input  logic [31:0]                 dispatch_cb_rdata
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_ANSWER
  } bus_state_t;

  bus_state_t state;
  logic region_rst_n;
  logic [BANKS:0] init_seen;
  logic ready;
  logic request_seen;
  logic withdrawn;
  logic start;
  logic start_clk;
  logic [15:0] bus_addr;

  logic to_bank;
  logic to_dispatch;
  logic to_top;
  logic [BANK_BITS-1:0] bank;
  logic [31:0] local_data;

  logic [BANKS:0] ack_seen;
  logic [BANKS:0][31:0] rdata_seen;
  logic rdata_clk;
  logic [31:0] partition_data;
  logic answer_load;
  logic answer_clk;

  // region reset and initialization
  always_ff @(posedge clk) begin
    region_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      init_seen <= '0;
      ready <= 1'b0;
    end else begin
      init_seen <= init_done;
      ready <= &init_seen;
    end
  end

  qrs_sync_bit u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // request capture
  // The request registers on the cfg_clk side are stable while request_level is high, so they are
  // taken directly once the synchronized level is seen.
  assign start = state == BUS_IDLE && request_seen && ready;

  qrs_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    cb_we <= request_we;
    bus_addr <= request_addr;
    cb_wdata <= request_wdata;
  end

  assign cb_slice = bus_addr[LOCAL_SLICE_BITS-1:0];
  assign cb_index = bus_addr[ID_BITS-1:SLICE_BITS];
  assign cb_addr = bus_addr[7:0];

  // address decode
  assign to_bank = bus_addr[15:ID_BITS] == '0;
  assign to_dispatch = bus_addr[15:8] == DISPATCH_PAGE[15:8];
  assign to_top = bus_addr[15:8] == TOP_PAGE[15:8];
  assign bank = bus_addr[SLICE_BITS-1:LOCAL_SLICE_BITS];

  always_comb begin
    local_data = '0;
    if (to_top && !cb_we && (bus_addr[7:0] == 8'h00)) begin
      local_data = dropped_count;
    end
  end

  // request sequence
  // A request whose level drops before its answer is withdrawn: the access still completes and the answer is dropped.
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      state <= BUS_IDLE;
      withdrawn <= 1'b0;
      answer_level <= 1'b0;
      bank_cb_req <= '0;
      dispatch_cb_req <= 1'b0;
    end else begin
      bank_cb_req <= '0;
      dispatch_cb_req <= 1'b0;
      case (state)
        BUS_IDLE: begin
          withdrawn <= 1'b0;
          if (start) begin
            state <= BUS_ISSUE;
          end
        end
        BUS_ISSUE: begin
          if (to_bank) begin
            bank_cb_req[bank] <= 1'b1;
            state <= BUS_WAIT;
          end else if (to_dispatch) begin
            dispatch_cb_req <= 1'b1;
            state <= BUS_WAIT;
          end else if (request_seen) begin
            answer_level <= 1'b1;
            state <= BUS_ANSWER;
          end else begin
            state <= BUS_IDLE;
          end
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (|ack_seen) begin
            if (withdrawn || !request_seen) begin
              state <= BUS_IDLE;
            end else begin
              answer_level <= 1'b1;
              state <= BUS_ANSWER;
            end
          end
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            answer_level <= 1'b0;
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // partition answers
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= {dispatch_cb_ack, bank_cb_ack};
    end
  end

  qrs_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == BUS_WAIT),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_seen <= {dispatch_cb_rdata, bank_cb_rdata};
  end

  always_comb begin
    partition_data = '0;
    for (int partition = 0; partition <= BANKS; partition++) begin
      partition_data = partition_data | (rdata_seen[partition] & {32{ack_seen[partition]}});
    end
  end

  // answer register
  // Loaded with or before answer_level and unchanged until the next request, so the cfg_clk side may take it
  // once it sees answer_level.
  assign answer_load = (state == BUS_ISSUE && !to_bank && !to_dispatch) || (state == BUS_WAIT && |ack_seen && !withdrawn && request_seen);

  qrs_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= (state == BUS_ISSUE) ? local_data : partition_data;
  end

endmodule
