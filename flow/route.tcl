# Global route, antenna repair, fill and detailed route
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/route
file mkdir $out

read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# global route
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only > $out/global_route_$corner.rpt
}

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement

# Fill goes in ahead of the detailed router, so it routes around the fill cells' rails. No decap
# cells, since they break M1.b next to the grid.
filler_placement $fill_cells
global_connect

# detailed route
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter 64 -verbose 1

# A rerouted net can break the antenna rule again, so one more round of diodes and routing.
if {[check_antennas]} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    detailed_route -output_drc $out/drc.rpt \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/antenna.rpt

write_db $out/route.odb
