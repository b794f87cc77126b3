module qrs_reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  import qrs_pkg::*;

  localparam real CLK_PERIOD_NS = 0.8;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.7;
  localparam real RESET_START_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 2;
  localparam real CFG_RESET_NS = 20.0;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int ACK_LIMIT_CYCLES = 200;
  localparam int SETTLED_CYCLES = 200;
  localparam int QUOTE_LIMIT_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] CREDITS_HELD_ADDR = DISPATCH_PAGE + 16'h0013;

  // clocks, resets and idle inputs
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic pe0_valid = 1'b0;
  logic pe0_ready;
  logic [UPDATE_BITS-1:0] pe0_data = '0;
  logic pe1_valid = 1'b0;
  logic pe1_ready;
  logic [UPDATE_BITS-1:0] pe1_data = '0;
  logic oe_valid;
  logic [OE_BITS-1:0] oe_data;
  logic oe_credit = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  qrs_top dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pe0_valid (pe0_valid),
    .pe0_ready (pe0_ready),
    .pe0_data  (pe0_data),
    .pe1_valid (pe1_valid),
    .pe1_ready (pe1_ready),
    .pe1_data  (pe1_data),
    .oe_valid  (oe_valid),
    .oe_data   (oe_data),
    .oe_credit (oe_credit),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // partition handshake pins
  wire [BANKS-1:0] bank_init_done = {dut.u_bank3.init_done, dut.u_bank2.init_done, dut.u_bank1.init_done,
    dut.u_bank0.init_done};
  wire [BANKS-1:0] bank_off_valid = {dut.u_bank3.off_valid, dut.u_bank2.off_valid, dut.u_bank1.off_valid,
    dut.u_bank0.off_valid};
  wire [BANKS-1:0] bank_cb_ack = {dut.u_bank3.cb_ack, dut.u_bank2.cb_ack, dut.u_bank1.cb_ack, dut.u_bank0.cb_ack};
  wire [SLICES-1:0] bank_upd_credit = {dut.u_bank3.upd_credit, dut.u_bank2.upd_credit, dut.u_bank1.upd_credit,
    dut.u_bank0.upd_credit};
  wire dispatch_init_done = dut.u_dispatch.init_done;
  wire dispatch_cb_ack = dut.u_dispatch.cb_ack;
  wire dispatch_qt_valid = dut.u_dispatch.qt_valid;
  wire [BANKS-1:0] dispatch_vrd_valid = dut.u_dispatch.vrd_valid;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // unknown-value checks, sampled mid-cycle from the first release of each domain's reset on
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int unsigned unknowns = 0;
  int unsigned core_samples = 0;
  int unsigned cfg_samples = 0;
  int unsigned quotes = 0;
  int unsigned failures = 0;

  function automatic void expect_known(string name, logic [OE_BITS-1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%t: %s is unknown", $realtime, name);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      expect_known("pe0_ready", pe0_ready);
      expect_known("pe1_ready", pe1_ready);
      expect_known("oe_valid", oe_valid);
      expect_known("bank init_done", bank_init_done);
      expect_known("bank off_valid", bank_off_valid);
      expect_known("bank cb_ack", bank_cb_ack);
      expect_known("bank upd_credit", bank_upd_credit);
      expect_known("dispatch init_done", dispatch_init_done);
      expect_known("dispatch cb_ack", dispatch_cb_ack);
      expect_known("dispatch qt_valid", dispatch_qt_valid);
      expect_known("dispatch vrd_valid", dispatch_vrd_valid);
      if (oe_valid === 1'b1) begin
        quotes++;
        expect_known("oe_data", oe_data);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_samples++;
      expect_known("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1) begin
        expect_known("cfg_rdata", cfg_rdata);
      end
    end
  end

  task automatic fail(string message);
    failures++;
    $display("%t: %s", $realtime, message);
  endtask

  // one read that waits through the initialization sweep
  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int cycles;
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < ACK_LIMIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d cfg_clk cycles", ACK_LIMIT_CYCLES));
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < ACK_LIMIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stays high after cfg_req falls");
    end
  endtask

  // the read answers with the reset value, and both lanes open once the sweep is done
  task automatic expect_ready(string phase);
    logic [31:0] credits_held;
    int cycles;
    read_register(CREDITS_HELD_ADDR, credits_held);
    if (credits_held !== 32'(OE_CREDITS)) begin
      fail($sformatf("%s: credits held read %h, expected %0d", phase, credits_held, OE_CREDITS));
    end
    cycles = 0;
    while (!(pe0_ready === 1'b1 && pe1_ready === 1'b1) && cycles < READY_LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (!(pe0_ready === 1'b1 && pe1_ready === 1'b1)) begin
      fail($sformatf("%s: pe0_ready and pe1_ready not both high within %0d clk cycles", phase, READY_LIMIT_CYCLES));
    end
    repeat (SETTLED_CYCLES) @(negedge clk);
  endtask

  // one update on each lane, to two slices, so that oe_data is seen while oe_valid is high
  task automatic expect_quotes();
    int unsigned first = quotes;
    int cycles;
    @(negedge clk);
    pe0_data = {16'd5, 64'h0100_0200_0010_0020};
    pe1_data = {16'd22, 64'h0300_0400_0030_0040};
    pe0_valid = 1'b1;
    pe1_valid = 1'b1;
    @(negedge clk);
    pe0_valid = 1'b0;
    pe1_valid = 1'b0;
    cycles = 0;
    while (quotes < first + 2 && cycles < QUOTE_LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (quotes != first + 2) begin
      fail($sformatf("%0d quotes for two updates within %0d clk cycles", quotes - first, QUOTE_LIMIT_CYCLES));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // power-up, both resets asserted together for their minimum lengths
    #(RESET_START_NS);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(CFG_RESET_NS);
        cfg_rst_n = 1'b1;
        cfg_checked = 1'b1;
      end
    join
    expect_ready("power-up");
    expect_quotes();

    // core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    expect_ready("core reset");

    // register port reset alone
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    expect_ready("register port reset");

    // a run that sampled nothing proves nothing
    if (core_samples == 0 || cfg_samples == 0) begin
      fail("no samples taken");
    end
    if (unknowns > 0) begin
      fail($sformatf("%0d unknown samples", unknowns));
    end
    if (failures > 0) begin
      $fatal(1, "reset xcheck FAIL: %0d failures, %0d clk and %0d cfg_clk samples", failures, core_samples,
        cfg_samples);
    end
    $display("reset xcheck PASS: %0d clk and %0d cfg_clk samples, %0d quotes", core_samples, cfg_samples, quotes);
    $finish;
  end

endmodule
