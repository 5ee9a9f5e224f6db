module timing_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire clk_leaf, n1, n2, n3;
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk_leaf), .D(data_in), .QN(n1));
 INVx1_ASAP7_75t_R inv_1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_leaf), .D(n2), .QN(n3));
 INVx2_ASAP7_75t_R inv_2 (.A(n3), .Y(data_out));
endmodule
