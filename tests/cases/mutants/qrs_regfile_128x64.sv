module qrs_regfile_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // The macro ignores its address and data pins while their enable is low, so they are held at 0 there. A proof
  // then compares what the file stores and reads, not the values on idle pins.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (ren ? raddr : 7'd0),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (wen ? waddr : 7'd0),
    .wdata_in  (wen ? wdata : 64'd0),
    .wmask_in  (wen ? wmask : 64'd0)
  );

endmodule
