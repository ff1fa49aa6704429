// The port_clk side of the register port registers the pins and passes each request to core_clk as a
// level, with its command held in the pin registers until the synchronized acknowledge returns. The read
// data is then taken into the rp_rdata register, and rp_ack stays high until the requester drops rp_req.
// A new request goes out only once the acknowledge of the last one is seen low.
module bpu_regport_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        ack_q,
  output logic [31:0] rdata_q,

  output logic        req_q,
  output logic        cmd_we,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic req_pin;
  logic ack_sync;
  logic launch;

  // The acknowledge synchronizer is never reset, so after a port reset it still shows whether the
  // core has dropped the acknowledge of a request cut short by that reset.
  bpu_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  assign launch = req_pin && !req_q && !ack_q && !ack_sync;

  // pin registers, held while a request is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
      cmd_we <= 1'b0;
      cmd_addr <= 8'd0;
      cmd_wdata <= 32'd0;
    end else begin
      req_pin <= rp_req;
      if (!req_q && !launch) begin
        cmd_we <= rp_we;
        cmd_addr <= rp_addr;
        cmd_wdata <= rp_wdata;
      end
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (launch) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end

      if (req_q && ack_sync) begin
        ack_q <= 1'b1;
        rdata_q <= core_rdata;
      end else if (!req_pin) begin
        ack_q <= 1'b0;
      end
    end
  end

endmodule
