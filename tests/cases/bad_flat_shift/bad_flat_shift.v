module bad_flat_shift (clk, scan_en, enable, data_in, scan_in, data_out);
 input clk;
 input scan_en;
 input enable;
 input data_in;
 input scan_in;
 output data_out;
 wire gated_clk, launch_qn, launch_q, capture_qn;
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R launch_reg (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(launch_qn));
 INVx1_ASAP7_75t_R inv_launch (.A(launch_qn), .Y(launch_q));
 SDFHx1_ASAP7_75t_R capture_reg (.CLK(gated_clk), .D(launch_q), .SE(scan_en), .SI(launch_q), .QN(capture_qn));
 INVx2_ASAP7_75t_R inv_out (.A(capture_qn), .Y(data_out));
endmodule
