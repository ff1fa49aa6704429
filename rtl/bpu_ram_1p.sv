// Single-port checkpoint macro with BIST access, clock gate and comparator
module bpu_ram_1p
  import bpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data,

  input  logic         bist_active_next,
  input  logic         bist_clear,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wr_value,
  input  logic         bist_cmp_en,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic         macro_clock;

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
  assign enable = bist_active ? bist_en : en;
  assign write_enable = bist_active ? bist_we : we;
  assign address = bist_active ? bist_addr : addr;
  assign write_data = bist_active ? {CKPT_WIDTH{bist_wr_value}} : wr_data;

  bpu_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .test_se (test_se),
    .gclk    (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rd_data)
  );

  // comparator and sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp_en && rd_data != {CKPT_WIDTH{bist_expect}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
