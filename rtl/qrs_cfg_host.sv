module qrs_cfg_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request_level,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_level,
  input  logic [31:0] answer_data
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_DONE
  } host_state_t;

  host_state_t state;
  logic acknowledge;
  logic request_pin;
  logic answer_seen;
  logic load;
  logic capture;
  logic request_clk;
  logic answer_clk;

  qrs_sync_bit u_answer_sync (
    .clk (cfg_clk),
    .d   (answer_level),
    .q   (answer_seen)
  );

  // a new request waits until the core clock side has dropped its last answer
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= HOST_IDLE;
      request_pin <= 1'b0;
      request_level <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_pin <= cfg_req;
      case (state)
        HOST_IDLE: begin
          if (request_pin && !answer_seen) begin
            state <= HOST_REQUEST;
            request_level <= 1'b1;
          end
        end
        HOST_REQUEST: begin
          if (answer_seen) begin
            state <= HOST_DONE;
            request_level <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_pin) begin
            state <= HOST_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The acknowledge register clears at the first edge of a reset, and the synchronizer's output
  // drops cfg_ack before that.
  assign cfg_ack = acknowledge && cfg_rst_n;

  // request registers
  // They load only while idle with cfg_req low and out of reset, so they are stable from one cycle before
  // request_level rises until the core clock side has seen it fall.
  assign load = cfg_rst_n && state == HOST_IDLE && !request_pin;

  qrs_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // read data
  assign capture = !cfg_rst_n || (state == HOST_REQUEST && answer_seen);

  qrs_clock_gate u_answer_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= answer_data;
    end
  end

endmodule
