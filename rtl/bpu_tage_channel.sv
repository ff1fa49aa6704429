// One tagged table: P1 hash and read address, P2 entry select and tag compare
module bpu_tage_channel
  import bpu_pkg::*;
#(
  parameter int HISTORY_LENGTH = 5
) (
  input  logic                            clk,

  // P1
  input  logic [21:0]                     addr_hash,
  input  logic [INDEX_FOLD_BITS-1:0]      index_fold,
  input  logic [TAG_FOLD_BITS-1:0]        tag_fold,
  input  logic [PATH_BITS-1:0]            path,
  output logic [ROW_BITS-1:0]             rd_addr,

  // P2
  input  logic [ROW_WIDTH-1:0]            rd_data,

  // P3
  output logic [1:0]                      hit,
  output logic [1:0][CTR_BITS-1:0]        ctr,
  output logic [1:0][U_BITS-1:0]          useful,
  output logic [ROW_BITS-1:0]             row,
  output logic                            entry_sel,
  output logic [TAG_BITS-1:0]             tag
);

  localparam int PATH_USED = (HISTORY_LENGTH < PATH_BITS) ? HISTORY_LENGTH : PATH_BITS;
  localparam logic [PATH_BITS-1:0] PATH_MASK = PATH_BITS'((1 << PATH_USED) - 1);

  // P1 hashes
  logic [PATH_BITS-1:0]       path_masked;
  logic [7:0]                 index_hash;
  logic [TAG_BITS-1:0]        tag_hash;

  assign path_masked = path & PATH_MASK;
  assign index_hash = addr_hash[7:0] ^ addr_hash[15:8] ^ index_fold ^ path_masked[7:0] ^ path_masked[15:8];
  assign tag_hash = addr_hash[10:0] ^ addr_hash[21:11] ^ tag_fold;
  assign rd_addr = index_hash[6:0];

  logic [ROW_BITS-1:0]        p2_row;
  logic                       p2_entry_sel;
  logic [TAG_BITS-1:0]        p2_tag;

  always_ff @(posedge clk) begin
    p2_row <= index_hash[6:0];
    p2_entry_sel <= index_hash[7];
    p2_tag <= tag_hash;
  end

  // P2 entry select and compare
  logic [1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                 entry_hit;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign entry[s] = p2_entry_sel ? rd_data[ENTRY_BITS*(2*s+1) +: ENTRY_BITS] : rd_data[ENTRY_BITS*2*s +: ENTRY_BITS];
    assign entry_hit[s] = entry[s][TAG_BITS-1:0] == p2_tag;
  end

  always_ff @(posedge clk) begin
    hit <= entry_hit;
    ctr <= {entry[1][15:13], entry[0][15:13]};
    useful <= {entry[1][12:11], entry[0][12:11]};
    row <= p2_row;
    entry_sel <= p2_entry_sel;
    tag <= p2_tag;
  end

endmodule
