// Bimodal table: P1 read address, P2 counter select for both slots
module bpu_bimodal_channel
  import bpu_pkg::*;
(
  input  logic                 clk,

  // P1
  input  logic [10:0]          addr_hash,
  output logic [ROW_BITS-1:0]  rd_addr,

  // P2
  input  logic [ROW_WIDTH-1:0] rd_data,

  // P3
  output logic [1:0][1:0]      counter
);

  logic [3:0] p2_column;

  assign rd_addr = addr_hash[6:0];

  always_ff @(posedge clk) begin
    p2_column <= addr_hash[10:7];
  end

  // the two slots sit side by side in one nibble, slot 0 low
  always_ff @(posedge clk) begin
    counter <= rd_data[{p2_column, 2'b00} +: 4];
  end

endmodule
