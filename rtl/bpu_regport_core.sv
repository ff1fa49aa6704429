// The core_clk side of the register port holds the control register and the event counters, and makes
// each access in the cycle in which the synchronized request is first seen high. The acknowledge and read
// data are then held until the synchronized request falls, also through a core reset, and a request that
// arrives during a core reset waits until the reset ends.
module bpu_regport_core
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  input  logic                  req,
  input  logic                  cmd_we,
  input  logic [7:0]            cmd_addr,
  // Only CONTROL is writable, so bits 31:4 of the write data are never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           cmd_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  ack,
  output logic [31:0]           rdata,

  input  logic                  protocol_error,
  input  logic                  init_busy,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail,
  input  logic                  upd_accept,
  input  logic                  redirect_accept,

  output logic                  sc_enable,
  output logic                  loop_enable,
  output logic                  error_clear,
  output logic                  alloc_disable
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h0C;
  localparam logic [7:0] ADDR_UPDATES = 8'h10;
  localparam logic [7:0] ADDR_REDIRECTS = 8'h14;

  logic        req_sync;
  logic        access;
  logic        control_write;
  logic [31:0] read_value;
  logic [31:0] update_count;
  logic [31:0] redirect_count;

  // The request synchronizer is never reset, so a core reset cannot make a held request look as if
  // it had fallen and clear the acknowledge early.
  bpu_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign access = req_sync && !ack && rst_n;
  assign control_write = access && cmd_we && cmd_addr == ADDR_CONTROL;

  // The error clear acts at the edge that ends the access cycle, as the other control bits do, so
  // an error set at that same edge wins over it.
  assign error_clear = control_write && cmd_wdata[2];

  // read mux
  always_comb begin
    read_value = 32'd0;
    case (cmd_addr)
      ADDR_ID: begin
        read_value = BPU_ID;
      end
      ADDR_STATUS: begin
        read_value[0] = protocol_error;
        read_value[1] = init_busy;
        read_value[2] = bist_running;
        read_value[3] = bist_done;
        read_value[4] = bist_done && bist_fail == '0;
      end
      ADDR_CONTROL: begin
        read_value[0] = sc_enable;
        read_value[1] = loop_enable;
        read_value[3] = alloc_disable;
      end
      ADDR_BIST: begin
        read_value[NUM_MACROS-1:0] = bist_fail;
        read_value[16] = bist_done;
        read_value[17] = bist_running;
      end
      ADDR_UPDATES: begin
        read_value = update_count;
      end
      ADDR_REDIRECTS: begin
        read_value = redirect_count;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // acknowledge and read data, cleared only once the request has fallen
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
      rdata <= 32'd0;
    end else if (access) begin
      ack <= 1'b1;
      rdata <= cmd_we ? 32'd0 : read_value;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_enable <= 1'b1;
      loop_enable <= 1'b1;
      alloc_disable <= 1'b0;
    end else begin
      if (control_write) begin
        sc_enable <= cmd_wdata[0];
        loop_enable <= cmd_wdata[1];
        alloc_disable <= cmd_wdata[3];
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= 32'd0;
    end else if (upd_accept) begin
      update_count <= update_count + 32'd1;
    end
  end

  // The redirect count is clocked only in reset and when a redirect is taken.
  logic redirect_clock;

  bpu_clock_gate u_redirect_gate (
    .clk     (clk),
    .enable  (!rst_n || redirect_accept),
    .test_se (test_se),
    .gclk    (redirect_clock)
  );

  always_ff @(posedge redirect_clock) begin
    if (!rst_n) begin
      redirect_count <= 32'd0;
    end else if (redirect_accept) begin
      redirect_count <= redirect_count + 32'd1;
    end
  end

endmodule
