# Global placement, scan stitching, repair and legalization
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
source flow/scan_stitch.tcl
set out $build_dir/place
file mkdir $out

read_db $build_dir/pdn/pdn.odb
read_sdc $func_sdc
# The scan enable is left free in the flow, so repair buffers its net and timing sees the shift paths
# too. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# global placement
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# scan chains
stitch_scan_chains $scan_chains $scan_pclk_chain $scan_band

# tie cells near their loads
foreach {cell port} [concat $tie_high $tie_low] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# legalization and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 4
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

write_db $out/place.odb
write_sdc $out/place.sdc

# timing with ideal clocks, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 3 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.rpt
report_worst_slack -max -digits 3 > $out/summary.rpt
report_tns -max -digits 3 >> $out/summary.rpt
report_worst_slack -min -digits 3 >> $out/summary.rpt
tee -quiet -append -file $out/summary.rpt report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
puts [exec cat $out/summary.rpt]
