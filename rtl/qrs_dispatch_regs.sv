module qrs_dispatch_regs
  import qrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cb_req,
  input  logic                   cb_we,
  input  logic [7:0]             cb_addr,
  input  logic [31:0]            cb_wdata,
  output logic                   cb_ack,
  output logic [31:0]            cb_rdata,
  output logic [SESSIONS*8-1:0]  session_depth,
  output logic [SESSIONS*16-1:0] session_interval,
  output logic [SESSIONS-1:0]    session_restart,
  output logic [15:0]            underlying_depth,
  output logic [3:0]             underlying_shift,
  input  logic                   quote_sent,
  input  logic                   quote_throttled,
  input  logic                   credit_error,
  input  logic [4:0]             credits_held
);

  localparam logic [7:0] UNDERLYING_OFFSET = 8'h08;
  localparam logic [7:0] SENT_OFFSET = 8'h10;
  localparam logic [7:0] THROTTLED_OFFSET = 8'h11;
  localparam logic [7:0] ERROR_OFFSET = 8'h12;
  localparam logic [7:0] HELD_OFFSET = 8'h13;

  logic        request;
  logic        write;
  logic [7:0]  offset;
  logic [23:0] write_data;
  logic        session_hit;
  logic [7:0]  depth [SESSIONS];
  logic [15:0] interval [SESSIONS];
  logic [31:0] read_data;
  logic [31:0] sent_count;
  logic [31:0] throttled_count;
  logic [31:0] error_count;

  // request registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cb_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cb_we;
    offset <= cb_addr;
    write_data <= cb_wdata[23:0];
  end

  // configuration
  assign session_hit = (offset[7:3] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int session = 0; session < SESSIONS; session++) begin
        depth[session] <= 8'd255;
        interval[session] <= 16'd1;
      end
      session_restart <= '0;
      underlying_depth <= 16'd255;
      underlying_shift <= 4'd0;
    end else begin
      session_restart <= '0;
      if (request && write && session_hit) begin
        depth[offset[2:0]] <= write_data[7:0];
        interval[offset[2:0]] <= write_data[23:8];
        session_restart[offset[2:0]] <= 1'b1;
      end
      if (request && write && (offset == UNDERLYING_OFFSET)) begin
        underlying_depth <= write_data[15:0];
        underlying_shift <= write_data[19:16];
      end
    end
  end

  for (genvar session = 0; session < SESSIONS; session++) begin : g_session
    assign session_depth[8*session +: 8] = depth[session];
    assign session_interval[16*session +: 16] = interval[session];
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      throttled_count <= '0;
      error_count <= '0;
    end else begin
      sent_count <= sent_count + {31'd0, quote_sent};
      throttled_count <= throttled_count + {31'd0, quote_throttled};
      error_count <= error_count + {31'd0, credit_error};
    end
  end

  // read
  always_comb begin
    read_data = '0;
    if (session_hit) begin
      read_data = {8'd0, interval[offset[2:0]], depth[offset[2:0]]};
    end
    case (offset)
      UNDERLYING_OFFSET : read_data = {12'd0, underlying_shift, underlying_depth};
      SENT_OFFSET : read_data = sent_count;
      THROTTLED_OFFSET : read_data = throttled_count;
      ERROR_OFFSET : read_data = error_count;
      HELD_OFFSET : read_data = {27'd0, credits_held};
      default : ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_ack <= 1'b0;
      cb_rdata <= '0;
    end else begin
      cb_ack <= request;
      cb_rdata <= (request && !write) ? read_data : '0;
    end
  end

endmodule
