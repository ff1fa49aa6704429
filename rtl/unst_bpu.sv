// Unst-BPU top level (port list fixed; body is filled by integration)
module unst_bpu (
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

endmodule
