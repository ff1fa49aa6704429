// Two-port table macro with BIST access, port clock gates and comparator
module bpu_ram_2p
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,

  input  logic        bist_active_next,
  input  logic        bist_clear,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wr_value,
  input  logic        bist_cmp_en,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read_clock;
  logic        write_clock;

  // BIST select, a local copy of the controller's running flag
  logic bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_active_next;
    end
  end

  // BIST mux
  assign read_enable = bist_active ? bist_rd_en : rd_en;
  assign read_address = bist_active ? bist_rd_addr : rd_addr;
  assign write_enable = bist_active ? bist_wr_en : wr_en;
  assign write_address = bist_active ? bist_wr_addr : wr_addr;
  assign write_data = bist_active ? {ROW_WIDTH{bist_wr_value}} : wr_data;
  assign write_mask = bist_active ? {ROW_WIDTH{1'b1}} : wr_mask;

  // port clock gates
  bpu_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .test_se (test_se),
    .gclk    (read_clock)
  );

  bpu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .test_se (test_se),
    .gclk    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rd_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // comparator and sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp_en && rd_data != {ROW_WIDTH{bist_expect}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
