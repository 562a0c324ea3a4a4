# Clock trunk, regional drivers and local trees, balanced on the estimated arrivals, then setup and hold repair
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/cts
file mkdir $out
file delete $out/summary.rpt $out/before_repair.rpt

read_db $build_dir/place/place.odb
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc location_um {inst} {
    return [lmap value [$inst getLocation] { um $value }]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "cts: [$inst getName] drives no net"
}
# insert_buffer appends a number to the name it is given.
proc inserted {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { return $inst }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${name}\\d*\$" [$inst getName]]} { return $inst }
    }
    error "cts: no buffer $name"
}
proc load_pins {net} {
    return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}
proc is_gate {pin} {
    return [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $::clock_gate_cell}]
}
proc fix_structure {names} {
    detailed_placement
    # The tree builder skips a net whose driver is a buffer that timing repair inserted, so the
    # structure's buffers are marked as netlist cells.
    foreach name $names {
        [inserted $name] setPlacementStatus FIRM
        [inserted $name] setSourceType NETLIST
    }
}

# Nets of the structure are marked as clock nets, so that estimates use the clock layers' wires and
# the router keeps them on those layers.
proc mark_clock_nets {net} {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_|slgcp)} [[$inst getMaster] getName]]} continue
        set output [output_net $inst]
        if {$output ne "NULL"} { mark_clock_nets $output }
    }
}

# clock trunk
# A buffer sits at the clk_core pin and drives one wire down the spine to the root point between the two
# root gates. There the trunk ends on three pins side by side: the path gate, the bank gate and the
# buffer of the free-running sinks.
foreach inst [$block getInsts] {
    if {[regexp {^u_(path|bank)_gate\.} [$inst getName] -> gate]} { set root_gate($gate) $inst }
}
foreach gate {path bank} {
    if {![info exists root_gate($gate)]} { error "cts: no $gate gate" }
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[um [$pin_box yMin]] - 10}]
lassign [location_um $root_gate(path)] path_x gate_y
lassign [location_um $root_gate(bank)] bank_x
set root_x [expr {($path_x + $bank_x) / 2}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_y [expr {$gate_y + 2 * $row_height}]

insert_buffer -buffer_cell $cts_root_buffer -net clk_core -buffer_name clk_core_pin_buffer \
    -net_name clk_core_trunk -location [list $pin_x $pin_y]
set trunk [output_net [inserted clk_core_pin_buffer]]
set gate_insts [list [$root_gate(path) getName] [$root_gate(bank) getName]]
set free_loads {}
foreach pin [load_pins $trunk] {
    if {[[sta::sta_to_db_inst [$pin instance]] getName] ni $gate_insts} { lappend free_loads $pin }
}
insert_buffer -buffer_cell $cts_root_buffer -net [$trunk getName] -load_pins $free_loads \
    -buffer_name clk_core_free_buffer -net_name clk_core_free -location [list $root_x $root_y]

# Each root gate drives a single buffer beside it, since the gate cell comes in size 1 only.
foreach gate {path bank} {
    lassign [location_um $root_gate($gate)] x y
    insert_buffer -buffer_cell $cts_root_buffer -net [[output_net $root_gate($gate)] getName] \
        -buffer_name ${gate}_clock_buffer -net_name ${gate}_clock -location [list $x [expr {$y + $row_height}]]
}
fix_structure {clk_core_pin_buffer clk_core_free_buffer path_clock_buffer bank_clock_buffer}

# regions
# The core is cut into bands along the buffer SRAM rows and the channels between them, and into
# columns at the west SRAMs, the spine, the trim SRAMs and the east region. Every clock source
# reaches each region that holds its sinks through a driver of its own in that region.
set core [$block getCoreArea]
set y_edges [list [um [$core yMin]] [um [$core yMax]]]
set x_edges [list [um [$core xMin]] [um [$core xMax]]]
set buffer_east {}
set trim_west {}
set trim_east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_align_buffer* [$inst getName]]} {
        lappend y_edges [um [$box yMin]] [um [$box yMax]]
        lappend buffer_east [um [$box xMax]]
    } else {
        lappend trim_west [um [$box xMin]]
        lappend trim_east [um [$box xMax]]
    }
}
if {![llength $buffer_east] || ![llength $trim_west]} { error "cts: SRAMs not found" }
lappend x_edges [tcl::mathfunc::max {*}$buffer_east] [tcl::mathfunc::min {*}$trim_west] [tcl::mathfunc::max {*}$trim_east]
set y_edges [lsort -real -unique $y_edges]
set x_edges [lsort -real -unique $x_edges]
set spine_x [expr {([lindex $x_edges 1] + [lindex $x_edges 2]) / 2}]
puts "cts: region edges x $x_edges y $y_edges"

proc interval {value edges} {
    for {set index 1} {$index < [llength $edges] - 1} {incr index} {
        if {$value < [lindex $edges $index]} { return [expr {$index - 1}] }
    }
    return [expr {[llength $edges] - 2}]
}
# An SRAM's clock pins lie on its pin edge and belong to the channel that they face.
proc pin_point {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {!$found} { lassign [$inst getLocation] x y }
    set x [um $x]
    set y [um $y]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {abs($y - [um [$box yMax]]) < 2} { set y [expr {$y + 2}] }
        if {abs($y - [um [$box yMin]]) < 2} { set y [expr {$y - 2}] }
    }
    return [list $x $y]
}
proc region {point} {
    return [list [interval [lindex $point 1] $::y_edges] [interval [lindex $point 0] $::x_edges]]
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

# Where a driver has more loads than Liberty's fanout limit of 8 allows, its loads are taken in order of
# height by repeaters. A driver in the spine or the east region, which are free from south to north,
# gets its repeaters level with their loads, and any other gets them beside it.
proc limit_fanout {net prefix {limit 0} {loads ""}} {
    global cts_root_buffer cts_cluster_size x_edges
    if {!$limit} { set limit $cts_cluster_size }
    if {$loads eq ""} { set loads [load_pins $net] }
    if {[llength $loads] <= $limit} { return {} }
    set ordered [lsort -real -index 1 [lmap pin $loads { list $pin [lindex [pin_point $pin] 1] }]]
    set groups [expr {min($limit, ([llength $ordered] + $cts_cluster_size - 1) / $cts_cluster_size)}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    lassign [location_um [$net getFirstDriverInst]] x y
    set column [interval $x $x_edges]
    set names {}
    for {set group 0} {$group < $groups} {incr group} {
        set items [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {![llength $items]} continue
        set location [list $x $y]
        if {$column == 1 || $column == 3} {
            set location [list $x [lindex [centroid [lmap item $items { pin_point [lindex $item 0] }]] 1]]
        }
        set name ${prefix}_split_$group
        insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -load_pins [lmap item $items { lindex $item 0 }] \
            -buffer_name $name -net_name $name -location $location
        lappend names $name
    }
    return $names
}

# A source's sinks get one driver for each region, placed at their centroid inside the region. The
# register-level gates below the source get feed buffers at their own centroid, straight from the
# source, because a gate and its own tree add about 0.6 ns at the slow corner.
set region_drivers {}
set structure {}
set core_gates {}
proc drive_regions {net prefix} {
    global cts_root_buffer cts_cluster_size x_edges y_edges region_drivers structure core_gates
    set groups [dict create]
    set gates {}
    foreach pin [load_pins $net] {
        if {[is_gate $pin]} {
            lappend gates [list $pin [lindex [pin_point $pin] 1] [pin_point $pin]]
            lappend core_gates [sta::sta_to_db_inst [$pin instance]]
        } else {
            dict lappend groups [region [pin_point $pin]] [list $pin [pin_point $pin]]
        }
    }
    dict for {key items} $groups {
        lassign $key band column
        lassign [centroid [lmap item $items { lindex $item 1 }]] x y
        set x [clamp $x [expr {[lindex $x_edges $column] + 10}] [expr {[lindex $x_edges [expr {$column + 1}]] - 10}]]
        set y [clamp $y [expr {[lindex $y_edges $band] + 10}] [expr {[lindex $y_edges [expr {$band + 1}]] - 10}]]
        set name ${prefix}_region_${band}_$column
        insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -load_pins [lmap item $items { lindex $item 0 }] \
            -buffer_name $name -net_name $name -location [list $x $y]
        lappend region_drivers $name
        lappend structure $name
    }
    set feeds [expr {([llength $gates] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set drivers [lmap pin [load_pins $net] { if {[is_gate $pin]} continue; set pin }]
    lappend structure {*}[limit_fanout $net $prefix [expr {max(1, $cts_cluster_size - $feeds)}] $drivers]
    set gates [lsort -real -index 1 $gates]
    for {set group 0} {$group < $feeds} {incr group} {
        set items [lrange $gates [expr {$group * $cts_cluster_size}] [expr {($group + 1) * $cts_cluster_size - 1}]]
        set name ${prefix}_feed_$group
        insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -load_pins [lmap item $items { lindex $item 0 }] \
            -buffer_name $name -net_name $name -location [centroid [lmap item $items { lindex $item 2 }]]
        lappend structure $name
    }
}

# The root gates' buffers and the free-running buffer first, then every register-level gate, which
# drives a buffer beside it when its registers fall in more than one region.
foreach {buffer name} {clk_core_free_buffer clk_core_free path_clock_buffer path_clock bank_clock_buffer bank_clock} {
    set net [output_net [inserted $buffer]]
    $net rename $name
    drive_regions $net $name
}
set gate_count 0
while {[llength $core_gates]} {
    set inst [lindex $core_gates 0]
    set core_gates [lrange $core_gates 1 end]
    set net [output_net $inst]
    set name gate_clock_[incr gate_count]
    $net rename $name
    set regions [lsort -unique [lmap pin [load_pins $net] { region [pin_point $pin] }]]
    if {[llength $regions] > 1} {
        lassign [location_um $inst] x y
        insert_buffer -buffer_cell $cts_root_buffer -net $name -buffer_name ${name}_buffer \
            -net_name ${name}_root -location [list $x [expr {$y + $row_height}]]
        lappend structure ${name}_buffer
        set net [output_net [inserted ${name}_buffer]]
    }
    drive_regions $net $name
}
fix_structure $structure
puts "cts: [llength $region_drivers] region drivers, [llength $structure] structure buffers, $gate_count register-level gates"

# local trees
# The tree builder adds a tree below each region driver. Liberty's fanout limit of 8 binds the tree too,
# so the leaves are clustered by eight at most, and the SRAM clock pins in pairs.
set tree_nets [lmap name $region_drivers { [output_net [inserted $name]] getName }]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm pclk] getNet] getName]] -filter "direction == input"] {
    if {[is_gate $pin]} { lappend tree_nets [[output_net [sta::sta_to_db_inst [$pin instance]]] getName] }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size 2 -macro_clustering_max_diameter $cts_cluster_diameter \
    -obstruction_aware -apply_ndr none -repair_clock_nets

# A first buffer that the builder left with more than eight loads gets its loads split between
# buffers beside it.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [load_pins $net]
    if {[llength $loads] <= $cts_cluster_size} continue
    set names [limit_fanout $net clksplit_[$net getId]]
    puts "cts: [$net getName] with [llength $loads] loads split in [llength $names]"
}
detailed_placement

# balancing
# The sinks below each region driver are timed at the slow corner, and buffers go in ahead of the
# driver until the middle of its arrival window meets the latest one.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]

proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne "clk_core"} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}
proc sinks_below {net} {
    set sinks {}
    foreach pin [load_pins $net] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend sinks {*}[sinks_below [output_net $inst]]
        } elseif {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
    return $sinks
}
# The arrivals are read after a full timing update, which report_tns forces.
proc window {name} {
    set arrivals [lmap pin [sinks_below [output_net [inserted $name]]] { rise_arrival $pin }]
    set arrivals [lsearch -all -inline -not $arrivals {}]
    if {![llength $arrivals]} { error "cts: no clk_core arrival below $name" }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc report_windows {label file_name} {
    set earliest 1e9
    set latest -1e9
    set file [open $file_name w]
    puts $file "# clk_core arrivals below each region driver at the slow corner (ns), $label"
    foreach name [lsort $::region_drivers] {
        lassign [window $name] low high
        puts $file [format "%-40s %6.3f %6.3f" $name $low $high]
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
    }
    close $file
    puts [format "cts: %s, sinks from %.3f to %.3f ns, skew %.3f ns" $label $earliest $latest [expr {$latest - $earliest}]]
}

# A node of the structure gets as many buffers ahead of it as its whole subtree can take, less what its
# parent took, so that shared delay sits as high in the tree as it can.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    error "cts: [$inst getName] has no clock input"
}
proc parent {inst} {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} { return NULL }
    return [$net getFirstDriverInst]
}

set pad_count 0
proc balance {estimate} {
    global region_drivers cts_balance_passes cts_pad_delay cts_pad_buffer pad_count block out
    for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
        mark_clock_nets [[$block findBTerm clk_core] getNet]
        estimate_parasitics $estimate
        report_tns > $out/scratch.rpt
        set middle [dict create]
        foreach name $region_drivers {
            lassign [window $name] low high
            dict set middle $name [expr {($low + $high) / 2}]
        }
        set target [tcl::mathfunc::max {*}[dict values $middle]]
        set need [dict create]
        set parents [dict create]
        set top [inserted clk_core_pin_buffer]
        dict for {name value} $middle {
            set inst [inserted $name]
            while {$inst ne "NULL" && $inst ne $top} {
                set key [$inst getName]
                if {![dict exists $need $key] || [dict get $need $key] > $target - $value} {
                    dict set need $key [expr {$target - $value}]
                }
                set up [parent $inst]
                dict set parents $key [expr {$up eq "NULL" || $up eq $top ? "" : [$up getName]}]
                set inst $up
            }
        }
        if {$estimate eq "-global_routing"} { global_route -start_incremental }
        set added 0
        dict for {key value} $need {
            set above [dict get $parents $key]
            set slack [expr {$value - ($above eq "" ? 0 : [dict get $need $above])}]
            set count [expr {int($slack / $cts_pad_delay + 0.1)}]
            set driver [$block findInst $key]
            for {set index 0} {$index < $count} {incr index} {
                set input [clock_input $driver]
                set pad clkpad_[incr pad_count]_
                insert_buffer -buffer_cell $cts_pad_buffer -net [[$input getNet] getName] \
                    -load_pins [get_pins [$input getName]] -buffer_name $pad -net_name $pad -location [location_um $driver]
                set driver [[[clock_input $driver] getNet] getFirstDriverInst]
                incr added
            }
        }
        detailed_placement
        if {$estimate eq "-global_routing"} { global_route -end_incremental -allow_congestion }
        puts [format "cts: balancing pass %d %s, target %.3f ns, %d buffers added" $pass $estimate $target $added]
        if {!$added} break
    }
    mark_clock_nets [[$block findBTerm clk_core] getNet]
    estimate_parasitics $estimate
    report_tns > $out/scratch.rpt
    report_windows "after balancing on $estimate" $out/windows[string map {- _} $estimate].rpt
}

balance -placement
write_db $out/tree.odb

# The balance is then checked on global routes, which see the detours around the SRAMs and the layers
# that the router takes, and corrected once more.
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations -allow_congestion
balance -global_routing
# propagated clocks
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
