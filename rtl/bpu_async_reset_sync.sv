// Reset synchronizer with asynchronous assertion
module bpu_async_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1;

  // The pin clears both stages at once, and its release reaches the output only through them, so
  // every register behind the output leaves reset at one timed clock edge.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
