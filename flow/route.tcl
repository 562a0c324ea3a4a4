# Global route, repair on routed parasitics, antenna repair, fill and detailed route
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/route
file mkdir $out

read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# global route
global_route -congestion_iterations $route_iterations -allow_congestion -congestion_report_file $out/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only > $out/global_route_$corner.rpt
}

# Nets that detour through the spine are longer than placement saw, so they are buffered again and
# timing is repaired on the routed parasitics. Each change is routed incrementally.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -max_passes 6
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 0.0 -hold_margin $hold_margin -allow_setup_violations
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_timing.rpt
estimate_parasitics -global_routing
file delete $out/repaired.rpt
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> $out/repaired.rpt
}
report_tns -max -digits 3 >> $out/repaired.rpt
report_tns -min -digits 3 >> $out/repaired.rpt

write_db $out/global_route.odb

# Fill goes in ahead of the detailed router, so it routes around the fill cells' rails. No decap
# cells, since they break M1.b next to the grid.
filler_placement $fill_cells
global_connect

# detailed route, up to Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -droute_end_iter 64 -verbose 1
write_db $out/detailed_route.odb
