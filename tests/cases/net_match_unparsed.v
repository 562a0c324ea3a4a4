// A gate primitive, which net_match must stop at with an error.
module kestrel_dbf (clk,
    rst_n,
    sum_in,
    clip);
 input clk;
 input rst_n;
 input [1:0] sum_in;
 output clip;

 wire [1:0] s;

 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[23]$_DFF_P_  (.CLK(clk),
    .D(sum_in[0]),
    .RESET_B(rst_n),
    .Q(s[0]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[24]$_DFF_P_  (.CLK(clk),
    .D(sum_in[1]),
    .RESET_B(rst_n),
    .Q(s[1]));
 xor clip_0 (clip, s[1], s[0]);
endmodule
