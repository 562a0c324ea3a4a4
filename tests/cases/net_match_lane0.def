# Placement for the lane 0 net_match netlists
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kestrel_dbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 40 ;
    - g_lane\[0\].u_rotator.sum_real\[10\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 10000 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[11\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 17680 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[12\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 25360 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[13\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 33040 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[14\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 40720 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[15\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 48400 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[16\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 56080 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[17\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 63760 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[18\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 71440 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[19\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 79120 11340 ) FS ;
    - g_lane\[0\].u_rotator.sum_real\[20\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 10000 15120 ) N ;
    - g_lane\[0\].u_rotator.sum_real\[21\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 17680 15120 ) N ;
    - g_lane\[0\].u_rotator.sum_real\[22\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 25360 15120 ) N ;
    - g_lane\[0\].u_rotator.sum_real\[23\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 33040 15120 ) N ;
    - g_lane\[0\].u_rotator.sum_real\[24\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 40720 15120 ) N ;
    - ones_0 sg13g2_and4_1 + PLACED ( 48400 15120 ) N ;
    - ones_1 sg13g2_and4_1 + PLACED ( 56080 15120 ) N ;
    - ones_2 sg13g2_and4_1 + PLACED ( 63760 15120 ) N ;
    - ones_3 sg13g2_and3_1 + PLACED ( 71440 15120 ) N ;
    - ones_4 sg13g2_and3_1 + PLACED ( 79120 15120 ) N ;
    - zeros_0 sg13g2_nor4_1 + PLACED ( 10000 18900 ) FS ;
    - zeros_1 sg13g2_nor4_1 + PLACED ( 17680 18900 ) FS ;
    - zeros_2 sg13g2_nor4_1 + PLACED ( 25360 18900 ) FS ;
    - zeros_3 sg13g2_and3_1 + PLACED ( 33040 18900 ) FS ;
    - sign_0 sg13g2_inv_1 + PLACED ( 40720 18900 ) FS ;
    - wrap_0 sg13g2_inv_1 + PLACED ( 48400 18900 ) FS ;
    - high_0 sg13g2_or3_1 + PLACED ( 56080 18900 ) FS ;
    - high_1 sg13g2_and3_1 + PLACED ( 63760 18900 ) FS ;
    - low_0 sg13g2_nand2_1 + PLACED ( 71440 18900 ) FS ;
    - low_1 sg13g2_or2_1 + PLACED ( 79120 18900 ) FS ;
    - low_2 sg13g2_and2_1 + PLACED ( 10000 22680 ) N ;
    - low_3 sg13g2_and2_1 + PLACED ( 17680 22680 ) N ;
    - low_4 sg13g2_or2_1 + PLACED ( 25360 22680 ) N ;
    - carry_0 sg13g2_or2_1 + PLACED ( 33040 22680 ) N ;
    - carry_1 sg13g2_and2_1 + PLACED ( 40720 22680 ) N ;
    - carry_2 sg13g2_or2_1 + PLACED ( 48400 22680 ) N ;
    - wrap_1 sg13g2_or2_1 + PLACED ( 56080 22680 ) N ;
    - edge_0 sg13g2_and2_1 + PLACED ( 63760 22680 ) N ;
    - edge_1 sg13g2_or3_1 + PLACED ( 71440 22680 ) N ;
    - clip_0 sg13g2_or2_1 + PLACED ( 79120 22680 ) N ;
END COMPONENTS
END DESIGN
