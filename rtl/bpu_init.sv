// Init sweep that writes zeros into every row of the two-port macros after reset and BIST
module bpu_init
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  output logic                sweep_write,
  output logic [ROW_BITS-1:0] sweep_row,
  output logic                busy,
  output logic                done_next
);

  logic running;
  logic last_row;

  // Ready rises the cycle after the last row is on the write port, so that row
  // has landed before any block or update is accepted.
  assign last_row = sweep_row == '1;
  assign sweep_write = running && !hold;
  assign busy = sweep_write;
  assign done_next = !running;

  // Held at the first row while BIST runs, so the sweep starts again when it ends
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      running <= 1'b1;
      sweep_row <= '0;
    end else if (running) begin
      running <= !last_row;
      sweep_row <= sweep_row + 7'd1;
    end
  end

endmodule
