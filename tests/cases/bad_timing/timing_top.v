module timing_top (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire mid0, mid1, n_top;
 timing_block u_block0 (.clk(clk), .data_in(data_in), .data_out(mid0));
 timing_block u_block1 (.clk(clk), .data_in(mid0), .data_out(mid1));
 DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk), .D(mid1), .QN(n_top));
 INVx2_ASAP7_75t_R inv_top (.A(n_top), .Y(data_out));
endmodule
