// Two short chains, one with a flop whose scan enable is tied low

module scan_case (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a1;
 wire a2;
 wire a3;
 wire b1;
 wire b2;
 wire b3;
 wire b3_buffered;

 SDFHx1_ASAP7_75t_L a_first (.CLK(clk),
    .D(data),
    .QN(a1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a_second (.CLK(clk),
    .D(a1),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 SDFHx1_ASAP7_75t_L a_third (.CLK(clk),
    .D(a2),
    .QN(a3),
    .SE(scan_en),
    .SI(a2));
 SDFHx1_ASAP7_75t_L b_first (.CLK(clk),
    .D(data),
    .QN(b1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_second (.CLK(clk),
    .D(data),
    .QN(b2),
    .SE(1'b0),
    .SI(b1));
 SDFHx1_ASAP7_75t_L b_third (.CLK(clk),
    .D(b2),
    .QN(b3),
    .SE(scan_en),
    .SI(b2));
 BUFx2_ASAP7_75t_L b_out (.A(b3),
    .Y(b3_buffered));
 assign scan_out[0] = a3;
 assign scan_out[1] = b3_buffered;
endmodule
