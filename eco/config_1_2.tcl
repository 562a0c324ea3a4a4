# Flow settings for release 1.2: release 1.1's sources and settings, with spare cells added to release
# 1.1's final database
source eco/config.tcl

set build_dir build/kestrel_dbf_eco2
set design_json build/kestrel_dbf_eco1/src/design.json
set start_db build/kestrel_dbf_eco1/final/final.odb

# spare cells (doc/floorplan.rst, section Spare cells)
# Every spare's name starts with the prefix, then its region, cluster number and kind:
# spare_<region>_<cluster>_<kind>. Ties are kinds tielo0, tielo1, ... and tiehi.
set spare_prefix spare
# kind, cell, and the level of each input (0 or 1); a clock pin is tied like any other input
set spare_mix {
    nor4  sg13g2_nor4_1    {A 0 B 0 C 0 D 0}
    nor2  sg13g2_nor2_1    {A 0 B 0}
    and4  sg13g2_and4_1    {A 0 B 0 C 0 D 0}
    or2   sg13g2_or2_1     {A 0 B 0}
    and2  sg13g2_and2_1    {A 0 B 0}
    nand2 sg13g2_nand2_1   {A 0 B 0}
    inv   sg13g2_inv_2     {A 0}
    mux2  sg13g2_mux2_1    {A0 0 A1 0 S 0}
    buf   sg13g2_buf_4     {A 0}
    reg   sg13g2_sdfrbpq_1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 1}
}
# Liberty's fanout limit binds the tie nets too.
set spare_tie_fanout 8
# spare gates per standard cell of a region
set spare_share 0.01
# Manhattan distance from any register to the centre of the farthest spare of a complete cluster (um),
# and from an anchor to the centre of the farthest gate or tie that the legalizer places around it (um):
# the window's half width and height, the fill that overhangs the window and half a row
set spare_reach 130.0
set spare_spread 36.0
# half width and half height of the window around an anchor from which fill is taken out (um)
set spare_window_x 20.0
set spare_window_y 11.34
