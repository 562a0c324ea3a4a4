// Lane 0 clip flag and three near misses. net_match reports clip_good, and no other net, for clip_real_0.
module kestrel_dbf (clk,
    rst_n,
    sum_in,
    clip_no_carry,
    clip_no_wrap,
    clip_no_edge,
    clip_good);
 input clk;
 input rst_n;
 input [14:0] sum_in;
 output clip_no_carry;
 output clip_no_wrap;
 output clip_no_edge;
 output clip_good;

 wire [14:0] s;
 wire ones_low;
 wire ones_mid;
 wire ones_high;
 wire fraction_ones;
 wire magnitude_ones;
 wire zeros_low;
 wire zeros_mid;
 wire zeros_high;
 wire fraction_zeros;
 wire positive;
 wire no_wrap;
 wire above;
 wire high;
 wire not_top;
 wire below;
 wire low_negative;
 wire low_wrap;
 wire low;
 wire above_no_carry;
 wire high_no_carry;
 wire low_no_edge;

 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[10]$_DFF_P_  (.CLK(clk),
    .D(sum_in[0]),
    .RESET_B(rst_n),
    .Q(s[0]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[11]$_DFF_P_  (.CLK(clk),
    .D(sum_in[1]),
    .RESET_B(rst_n),
    .Q(s[1]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[12]$_DFF_P_  (.CLK(clk),
    .D(sum_in[2]),
    .RESET_B(rst_n),
    .Q(s[2]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[13]$_DFF_P_  (.CLK(clk),
    .D(sum_in[3]),
    .RESET_B(rst_n),
    .Q(s[3]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[14]$_DFF_P_  (.CLK(clk),
    .D(sum_in[4]),
    .RESET_B(rst_n),
    .Q(s[4]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[15]$_DFF_P_  (.CLK(clk),
    .D(sum_in[5]),
    .RESET_B(rst_n),
    .Q(s[5]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[16]$_DFF_P_  (.CLK(clk),
    .D(sum_in[6]),
    .RESET_B(rst_n),
    .Q(s[6]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[17]$_DFF_P_  (.CLK(clk),
    .D(sum_in[7]),
    .RESET_B(rst_n),
    .Q(s[7]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[18]$_DFF_P_  (.CLK(clk),
    .D(sum_in[8]),
    .RESET_B(rst_n),
    .Q(s[8]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[19]$_DFF_P_  (.CLK(clk),
    .D(sum_in[9]),
    .RESET_B(rst_n),
    .Q(s[9]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[20]$_DFF_P_  (.CLK(clk),
    .D(sum_in[10]),
    .RESET_B(rst_n),
    .Q(s[10]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[21]$_DFF_P_  (.CLK(clk),
    .D(sum_in[11]),
    .RESET_B(rst_n),
    .Q(s[11]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[22]$_DFF_P_  (.CLK(clk),
    .D(sum_in[12]),
    .RESET_B(rst_n),
    .Q(s[12]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[23]$_DFF_P_  (.CLK(clk),
    .D(sum_in[13]),
    .RESET_B(rst_n),
    .Q(s[13]));
 sg13g2_dfrbpq_1 \g_lane[0].u_rotator.sum_real[24]$_DFF_P_  (.CLK(clk),
    .D(sum_in[14]),
    .RESET_B(rst_n),
    .Q(s[14]));
 sg13g2_and4_1 ones_0 (.A(s[0]),
    .B(s[1]),
    .C(s[2]),
    .D(s[3]),
    .X(ones_low));
 sg13g2_and4_1 ones_1 (.A(s[4]),
    .B(s[5]),
    .C(s[6]),
    .D(s[7]),
    .X(ones_mid));
 sg13g2_and4_1 ones_2 (.A(s[8]),
    .B(s[9]),
    .C(s[10]),
    .D(s[11]),
    .X(ones_high));
 sg13g2_and3_1 ones_3 (.A(ones_low),
    .B(ones_mid),
    .C(ones_high),
    .X(fraction_ones));
 sg13g2_and3_1 ones_4 (.A(fraction_ones),
    .B(s[12]),
    .C(s[13]),
    .X(magnitude_ones));
 sg13g2_nor4_1 zeros_0 (.A(s[0]),
    .B(s[1]),
    .C(s[2]),
    .D(s[3]),
    .Y(zeros_low));
 sg13g2_nor4_1 zeros_1 (.A(s[4]),
    .B(s[5]),
    .C(s[6]),
    .D(s[7]),
    .Y(zeros_mid));
 sg13g2_nor4_1 zeros_2 (.A(s[8]),
    .B(s[9]),
    .C(s[10]),
    .D(s[11]),
    .Y(zeros_high));
 sg13g2_and3_1 zeros_3 (.A(zeros_low),
    .B(zeros_mid),
    .C(zeros_high),
    .X(fraction_zeros));
 sg13g2_inv_1 sign_0 (.A(s[14]),
    .Y(positive));
 sg13g2_inv_1 wrap_0 (.A(magnitude_ones),
    .Y(no_wrap));
 sg13g2_or3_1 high_0 (.A(s[13]),
    .B(s[12]),
    .C(fraction_ones),
    .X(above));
 sg13g2_and3_1 high_1 (.A(positive),
    .B(above),
    .C(no_wrap),
    .X(high));
 sg13g2_nand2_1 low_0 (.A(s[13]),
    .B(s[12]),
    .Y(not_top));
 sg13g2_or2_1 low_1 (.A(not_top),
    .B(fraction_zeros),
    .X(below));
 sg13g2_and2_1 low_2 (.A(s[14]),
    .B(below),
    .X(low_negative));
 sg13g2_and2_1 low_3 (.A(positive),
    .B(magnitude_ones),
    .X(low_wrap));
 sg13g2_or2_1 low_4 (.A(low_negative),
    .B(low_wrap),
    .X(low));
 sg13g2_or2_1 clip_0 (.A(high),
    .B(low),
    .X(clip_good));
 sg13g2_or2_1 carry_0 (.A(s[13]),
    .B(s[12]),
    .X(above_no_carry));
 sg13g2_and2_1 carry_1 (.A(positive),
    .B(above_no_carry),
    .X(high_no_carry));
 sg13g2_or2_1 carry_2 (.A(high_no_carry),
    .B(low),
    .X(clip_no_carry));
 sg13g2_or2_1 wrap_1 (.A(high),
    .B(low_negative),
    .X(clip_no_wrap));
 sg13g2_and2_1 edge_0 (.A(s[14]),
    .B(not_top),
    .X(low_no_edge));
 sg13g2_or3_1 edge_1 (.A(high),
    .B(low_no_edge),
    .C(low_wrap),
    .X(clip_no_edge));
endmodule
