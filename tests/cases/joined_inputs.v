// Two inputs without input delays joined ahead of one register
module joined_inputs (clk, bounded_in, open_in, q);
  input clk, bounded_in, open_in;
  output q;
  wire joined;

  AND2x2_ASAP7_75t_L u_join (.A(bounded_in), .B(open_in), .Y(joined));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(joined), .QN(q));
endmodule
