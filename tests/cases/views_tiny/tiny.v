// Netlist of the small test block, for the view check; written by hand
module tiny (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;

 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk),
    .D(d[0]),
    .QN(q));
endmodule
