# Final database, DEF and netlist for streaming and sign-off
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/final
file mkdir $out

read_db $build_dir/eco/eco.odb
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

