# Clock tree, then setup and hold repair on the propagated clocks
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/cts
file mkdir $out
file delete $out/summary.rpt $out/before_repair.rpt

read_db $build_dir/place/place.odb
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $route_layers -]
set_dont_use $dont_use

# clock tree
# Liberty's fanout limit of 8 binds the tree too, so the leaves are clustered by eight at most. The
# SRAM clock pins are clustered in pairs, since the builder otherwise joins SRAMs 1,300 um apart.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size 2 -macro_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none -repair_clock_nets

# The builder's first buffer under a register-level gate can drive 16 sinks, over Liberty's limit of
# 8, so its loads are split between two new buffers beside it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $loads] <= $cts_cluster_size} continue
    set half [expr {[llength $loads] / 2}]
    set split 0
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set name clksplit_[incr split]_[$net getId]
        insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -buffer_name $name -net_name $name \
            -load_pins $part
    }
    puts "cts: [$net getName] with [llength $loads] loads split in two"
}
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency -clock [all_clocks] -digits 3 > $out/latency_before_repair.rpt
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> $out/before_repair.rpt
}

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_passes 6
set cells_before [llength [get_cells *]]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 0.0 -hold_margin $hold_margin -allow_setup_violations
set_dont_use $hold_cells
puts "cts: [expr {[llength [get_cells *]] - $cells_before}] hold cells"
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 4
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb
write_sdc $out/cts.sdc

# reports
estimate_parasitics -placement
report_clock_latency -clock [all_clocks] -digits 3 > $out/latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/hold_paths.rpt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format slack_only >> $out/summary.rpt
    report_checks -path_delay min -scenes $corner -format slack_only >> $out/summary.rpt
}
report_tns -max -digits 3 >> $out/summary.rpt
report_tns -min -digits 3 >> $out/summary.rpt
tee -quiet -append -file $out/summary.rpt report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
puts [exec cat $out/summary.rpt]
