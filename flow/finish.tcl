# Final database, DEF and netlist for streaming and sign-off
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/final
file mkdir $out

read_db $build_dir/route/route.odb
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# timing on extracted parasitics, one session for both corners
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rcx_rules
file delete $out/summary.rpt
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> $out/summary.rpt
}
report_tns -max -digits 3 >> $out/summary.rpt
report_tns -min -digits 3 >> $out/summary.rpt
report_clock_latency -clock [all_clocks] -digits 3 >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
puts [exec cat $out/summary.rpt]
