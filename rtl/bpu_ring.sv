// Checkpoint tag ring and the update's ring action in U1.
// A block takes the tail tag when it is accepted and a plain update frees the
// head, so tags are freed in order whatever the update carries. A redirect whose
// tag is the head empties the ring and starts the restore. Any other redirect
// sets the error bit and starts the recovery to reset state.
module bpu_ring
  import bpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,

  // acceptance in P0
  input  logic                     accept,
  output logic [CKPT_TAG_BITS-1:0] tail,
  output logic                     full_next,

  // update in U1
  input  logic                     u1_valid,
  input  logic                     u1_redirect,
  input  logic [CKPT_TAG_BITS-1:0] u1_ckpt,

  // R1 decision
  output logic                     restart,
  output logic                     recover,

  // status
  input  logic                     error_clear,
  output logic                     protocol_error
);

  localparam int COUNT_BITS = CKPT_TAG_BITS + 1;

  logic [CKPT_TAG_BITS-1:0] head;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_next;
  logic                     live;
  logic                     plain;
  logic                     redirect;
  logic                     release_head;
  logic                     plain_error;

  assign live = count != '0;
  assign plain = u1_valid && !u1_redirect && !hold;
  assign redirect = u1_valid && u1_redirect && !hold;
  assign release_head = plain && live;
  assign plain_error = plain && (!live || u1_ckpt != head);
  assign restart = redirect && live && u1_ckpt == head;
  assign recover = redirect && !restart;

  always_comb begin
    count_next = count;
    if (hold || restart || recover) begin
      count_next = '0;
    end else begin
      count_next = count + COUNT_BITS'(accept) - COUNT_BITS'(release_head);
    end
  end

  // Count never exceeds 64, so bit 6 alone says full
  assign full_next = count_next[COUNT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n || hold || recover) begin
      head <= '0;
      tail <= '0;
    end else if (restart) begin
      head <= u1_ckpt + 6'd1;
      tail <= u1_ckpt + 6'd1;
    end else begin
      if (release_head) begin
        head <= head + 6'd1;
      end
      if (accept) begin
        tail <= tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Sticky error bit. It survives BIST, and a new error wins over a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else if (plain_error || recover) begin
      protocol_error <= 1'b1;
    end else if (error_clear) begin
      protocol_error <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= COUNT_BITS'(CKPT_TAGS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tail - head == count[CKPT_TAG_BITS-1:0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept && !hold |-> count != COUNT_BITS'(CKPT_TAGS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) redirect |-> !accept);
`endif

endmodule
