// Reset synchronizer, bypassed by the pin in test mode
module bpu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  // The scan flops have no reset pin, so the pin is clocked through two plain
  // stages. Assertion and release both take two clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
