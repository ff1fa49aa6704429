// Fetch request register at the north edge and the registered ready
module bpu_frontend
  import bpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // fetch request pins
  input  logic                     fetch_req_valid,
  input  logic [47:0]              fetch_req_addr,
  output logic                     fetch_req_ready_q,

  // ready for the next cycle
  input  logic                     ready_allow,
  input  logic                     ring_full_next,

  // acceptance in P0
  input  logic                     squash,
  input  logic [CKPT_TAG_BITS-1:0] tail,
  output logic                     accept,
  output logic                     path_bit,

  // P1 block
  output logic                     p1_valid,
  output logic [47:0]              p1_addr,
  output logic [CKPT_TAG_BITS-1:0] p1_tag
);

  assign accept = fetch_req_valid && fetch_req_ready_q;

  // A[0] ^ A[3] with A = addr[33:2] ^ addr[47:34]
  assign path_bit = fetch_req_addr[2] ^ fetch_req_addr[34] ^ fetch_req_addr[5] ^ fetch_req_addr[37];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_ready_q <= 1'b0;
    end else begin
      fetch_req_ready_q <= ready_allow && !ring_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= accept && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_addr <= '0;
      p1_tag <= '0;
    end else if (accept) begin
      p1_addr <= fetch_req_addr;
      p1_tag <= tail;
    end
  end

endmodule
