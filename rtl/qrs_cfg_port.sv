module qrs_cfg_port
  import qrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        scan_en,

  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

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

  logic request_level;
  logic request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic answer_level;
  logic [31:0] answer_data;

  qrs_cfg_host u_host (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request_level (request_level),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer_level  (answer_level),
    .answer_data   (answer_data)
  );

  qrs_cfg_bus u_bus (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .answer_level      (answer_level),
    .answer_data       (answer_data),
    .init_done         (init_done),
    .dropped_count     (dropped_count),
    .cb_we             (cb_we),
    .cb_slice          (cb_slice),
    .cb_index          (cb_index),
    .cb_addr           (cb_addr),
    .cb_wdata          (cb_wdata),
    .bank_cb_req       (bank_cb_req),
    .bank_cb_ack       (bank_cb_ack),
    .bank_cb_rdata     (bank_cb_rdata),
    .dispatch_cb_req   (dispatch_cb_req),
    .dispatch_cb_ack   (dispatch_cb_ack),
    .dispatch_cb_rdata (dispatch_cb_rdata)
  );

endmodule
