// Small netlist with a behavioural register, which the threshold count must refuse
module unst_bpu (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  reg q;

  BUFx2_ASAP7_75t_L input_buffer (.A(d), .Y(d_buffered));

  always @(posedge clk)
    q <= d_buffered;
endmodule
