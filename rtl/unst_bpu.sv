// Unst-BPU top level
module unst_bpu
  import bpu_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // fetch request
  input  logic         fetch_req_valid,
  input  logic [47:0]  fetch_req_addr,
  output logic         fetch_req_ready,

  // fetch response
  output logic         fetch_rsp_valid,
  output logic [1:0]   fetch_rsp_taken,
  output logic [5:0]   fetch_rsp_ckpt,
  output logic [191:0] fetch_rsp_meta,

  // update
  input  logic         upd_valid,
  input  logic [47:0]  upd_addr,
  input  logic [191:0] upd_meta,
  input  logic [5:0]   upd_ckpt,
  input  logic [1:0]   upd_br_valid,
  input  logic [1:0]   upd_taken,
  input  logic         upd_redirect,
  output logic         upd_ready,

  // register port
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // test access port
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic port_rst_sync_n;

  bpu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  bpu_reset_sync u_port_reset_sync (
    .clk       (port_clk),
    .rst_pin_n (port_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_sync_n)
  );

  // core
  logic                  core_fetch_req_ready;
  logic                  core_fetch_rsp_valid;
  logic                  core_upd_ready;
  logic                  sc_enable;
  logic                  loop_enable;
  logic                  alloc_disable;
  logic                  error_clear;
  logic                  protocol_error;
  logic                  init_busy;
  logic                  upd_accept;
  logic                  redirect_accept;
  logic                  bist_hold;
  logic                  bist_active_next;
  logic                  bist_clear;
  logic                  bist2_rd_en;
  logic [6:0]            bist2_rd_addr;
  logic                  bist2_wr_en;
  logic [6:0]            bist2_wr_addr;
  logic                  bist2_wr_value;
  logic                  bist2_cmp_en;
  logic                  bist2_expect;
  logic                  bist1_en;
  logic                  bist1_we;
  logic [5:0]            bist1_addr;
  logic                  bist1_wr_value;
  logic                  bist1_cmp_en;
  logic                  bist1_expect;
  logic [NUM_MACROS-1:0] bist_fail;

  bpu_core u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_se           (scan_en),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_req_ready_q (core_fetch_req_ready),
    .fetch_rsp_valid_q (core_fetch_rsp_valid),
    .fetch_rsp_taken   (fetch_rsp_taken),
    .fetch_rsp_ckpt    (fetch_rsp_ckpt),
    .fetch_rsp_meta    (fetch_rsp_meta),
    .upd_valid         (upd_valid),
    .upd_addr          (upd_addr),
    .upd_meta          (upd_meta),
    .upd_ckpt          (upd_ckpt),
    .upd_br_valid      (upd_br_valid),
    .upd_taken         (upd_taken),
    .upd_redirect      (upd_redirect),
    .upd_ready_q       (core_upd_ready),
    .sc_enable         (sc_enable),
    .loop_enable       (loop_enable),
    .alloc_disable     (alloc_disable),
    .error_clear       (error_clear),
    .protocol_error    (protocol_error),
    .init_busy         (init_busy),
    .upd_accept        (upd_accept),
    .redirect_accept   (redirect_accept),
    .bist_hold         (bist_hold),
    .bist_active_next  (bist_active_next),
    .bist_clear        (bist_clear),
    .bist2_rd_en       (bist2_rd_en),
    .bist2_rd_addr     (bist2_rd_addr),
    .bist2_wr_en       (bist2_wr_en),
    .bist2_wr_addr     (bist2_wr_addr),
    .bist2_wr_value    (bist2_wr_value),
    .bist2_cmp_en      (bist2_cmp_en),
    .bist2_expect      (bist2_expect),
    .bist1_en          (bist1_en),
    .bist1_we          (bist1_we),
    .bist1_addr        (bist1_addr),
    .bist1_wr_value    (bist1_wr_value),
    .bist1_cmp_en      (bist1_cmp_en),
    .bist1_expect      (bist1_expect),
    .bist_fail         (bist_fail)
  );

  // Handshake outputs fall with the raw reset pin, because the synchronized reset arrives two
  // edges later and the clocks may be stopped at power-up. They also stay low while the
  // synchronized reset is asserted, because the registers behind them are first cleared on the
  // edge after it arrives, which can come after the pin has risen.
  assign fetch_req_ready = core_fetch_req_ready & core_rst_n & core_rst_sync_n;
  assign fetch_rsp_valid = core_fetch_rsp_valid & core_rst_n & core_rst_sync_n;
  assign upd_ready = core_upd_ready & core_rst_n & core_rst_sync_n;

  // memory BIST
  logic bist_start_request;
  logic bist_start_acknowledge;
  logic bist_running;
  logic bist_done;

  bpu_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .start_request  (bist_start_request),
    .start_acknowledge (bist_start_acknowledge),
    .bist_hold      (bist_hold),
    .bist_active_next (bist_active_next),
    .bist_clear     (bist_clear),
    .bist2_rd_en    (bist2_rd_en),
    .bist2_rd_addr  (bist2_rd_addr),
    .bist2_wr_en    (bist2_wr_en),
    .bist2_wr_addr  (bist2_wr_addr),
    .bist2_wr_value (bist2_wr_value),
    .bist2_cmp_en   (bist2_cmp_en),
    .bist2_expect   (bist2_expect),
    .bist1_en       (bist1_en),
    .bist1_we       (bist1_we),
    .bist1_addr     (bist1_addr),
    .bist1_wr_value (bist1_wr_value),
    .bist1_cmp_en   (bist1_cmp_en),
    .bist1_expect   (bist1_expect),
    .running        (bist_running),
    .done           (bist_done)
  );

  // register port
  logic        port_ack;
  logic        port_req;
  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  bpu_regport_port u_regport_port (
    .clk        (port_clk),
    .rst_n      (port_rst_sync_n),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .ack_q      (port_ack),
    .rdata_q    (rp_rdata),
    .req_q      (port_req),
    .cmd_we     (cmd_we),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  bpu_regport_core u_regport_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_se         (scan_en),
    .req             (port_req),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ack             (core_ack),
    .rdata           (core_rdata),
    .protocol_error  (protocol_error),
    .init_busy       (init_busy),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .upd_accept      (upd_accept),
    .redirect_accept (redirect_accept),
    .sc_enable       (sc_enable),
    .loop_enable     (loop_enable),
    .error_clear     (error_clear),
    .alloc_disable   (alloc_disable)
  );

  assign rp_ack = port_ack & port_rst_n & port_rst_sync_n;

  // test access port
  bpu_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tap_tms),
    .tdi               (tap_tdi),
    .tdo               (tap_tdo),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_fail         (bist_fail),
    .bist_start_acknowledge (bist_start_acknowledge),
    .bist_start_request (bist_start_request)
  );

  // Scan chains are stitched after synthesis, which rewires these ports.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

endmodule
