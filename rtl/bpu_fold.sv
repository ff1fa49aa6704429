// One folded history register of a given length and width
module bpu_fold #(
  parameter int LENGTH = 5,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             restore,
  input  logic [WIDTH-1:0] restore_value,
  input  logic             accept,
  input  logic             enter_bit,
  input  logic             drop_bit,
  output logic [WIDTH-1:0] fold
);

  localparam int DROP_POSITION = LENGTH % WIDTH;

  logic [WIDTH-1:0] rotated;
  logic [WIDTH-1:0] entering;
  logic [WIDTH-1:0] leaving;

  assign rotated = {fold[WIDTH-2:0], fold[WIDTH-1]};
  assign entering = {{(WIDTH-1){1'b0}}, enter_bit};
  assign leaving = {{(WIDTH-1){1'b0}}, drop_bit} << DROP_POSITION;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fold <= '0;
    end else if (restore) begin
      fold <= restore_value;
    end else if (accept) begin
      fold <= rotated ^ entering ^ leaving;
    end
  end

endmodule
