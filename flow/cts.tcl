# Clock trunk and tree, then setup and hold repair on the propagated clocks
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/cts
file mkdir $out
file delete $out/summary.rpt $out/before_repair.rpt

read_db $build_dir/place/place.odb
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# The tree builder times clock wires with this estimate, and the router keeps clock nets on the same layers.
set_wire_rc -clock -layers $clock_layers

# clock trunk
# A buffer sits at the clk_core pin and drives one wire down the spine to the root point between the two
# root gates. Left to itself, the tree builder put its root buffer at the middle of all sinks, so the
# port drove 730 um of wire, and it balanced the free-running branch with chains of 20 to 30 buffers.
proc location_um {inst} {
    return [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "cts: [$inst getName] drives no net"
}
# insert_buffer appends a number to the name it is given.
proc inserted {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${name}\\d*\$" [$inst getName]]} { return $inst }
    }
    error "cts: no buffer $name"
}
foreach inst [$block getInsts] {
    if {[regexp {^u_(path|bank)_gate\.} [$inst getName] -> gate]} { set root_gate($gate) $inst }
}
foreach gate {path bank} {
    if {![info exists root_gate($gate)]} { error "cts: no $gate gate" }
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10}]
lassign [location_um $root_gate(path)] path_x gate_y
lassign [location_um $root_gate(bank)] bank_x
set root_x [expr {($path_x + $bank_x) / 2}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_y [expr {$gate_y + 2 * $row_height}]

insert_buffer -buffer_cell $cts_root_buffer -net clk_core -buffer_name clk_core_pin_buffer \
    -net_name clk_core_trunk -location [list $pin_x $pin_y]
set trunk [output_net [inserted clk_core_pin_buffer]]

# The free-running sinks (SRAM clock pins, synchronizers, BIST and frame-sync inputs) hang on their own
# buffer at the root point, and so do the register-level gates on the free-running clock (the E1 input
# registers' gate), whose trees are deeper. The trunk then ends on four pins side by side.
set gate_insts [list [$root_gate(path) getName] [$root_gate(bank) getName]]
set free_loads {}
set gate_loads {}
foreach pin [get_pins -of_objects [get_nets [$trunk getName]] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getName] in $gate_insts} continue
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gate_loads $pin
    } else {
        lappend free_loads $pin
    }
}
insert_buffer -buffer_cell $cts_root_buffer -net [$trunk getName] -load_pins $free_loads \
    -buffer_name clk_core_free_buffer -location [list $root_x $root_y]
insert_buffer -buffer_cell $cts_root_buffer -net [$trunk getName] -load_pins $gate_loads \
    -buffer_name clk_core_gate_buffer -location [list [expr {$root_x + 10}] $root_y]

# Each root gate drives a single buffer beside it, since the gate cell (size 1 only) took 0.5 to 0.7 ns
# to drive the wire to the first buffer of its tree.
foreach gate {path bank} {
    lassign [location_um $root_gate($gate)] x y
    insert_buffer -buffer_cell $cts_root_buffer -net [[output_net $root_gate($gate)] getName] \
        -buffer_name ${gate}_clock_buffer -location [list $x [expr {$y + $row_height}]]
}
detailed_placement
# The trunk buffers are marked as netlist cells, since the tree builder skips a net whose driver is a
# buffer of its own list inserted by timing repair.
foreach name {clk_core_pin_buffer clk_core_free_buffer clk_core_gate_buffer path_clock_buffer bank_clock_buffer} {
    [inserted $name] setPlacementStatus FIRM
    [inserted $name] setSourceType NETLIST
}

# The tree builder looks nets up by name and misses escaped ones such as the path gate's output, so the
# nets below the trunk get plain names.
foreach {name net_name} {clk_core_free_buffer clk_core_free clk_core_gate_buffer clk_core_gates
    path_clock_buffer path_clock bank_clock_buffer bank_clock} {
    [output_net [inserted $name]] rename $net_name
}

# early taps
# A register-level gate under a root gate sits at the leaves of the root gate's tree, and a large bank
# behind it gets a second tree three levels deep, so its registers came last (the 344-flop active
# bank, 0.3 ns after the rest). Such a gate is moved onto the root gate's own output, beside the root
# buffer, through a buffer of its own that no tree is built on.
set taps {}
foreach gate {path bank} {
    set gate_net [output_net $root_gate($gate)]
    set root_net [output_net [inserted ${gate}_clock_buffer]]
    lassign [location_um [inserted ${gate}_clock_buffer]] x y
    set tap 0
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_gate_cell} continue
        set sinks [llength [get_pins -of_objects [get_nets [[output_net $inst] getName]] -filter "direction == input"]]
        if {$sinks < $cts_early_gate_sinks} continue
        $iterm disconnect
        $iterm connect $gate_net
        set name ${gate}_early_tap_[incr tap]_
        insert_buffer -buffer_cell $cts_root_buffer -net [$gate_net getName] \
            -load_pins [get_pins [$iterm getName]] -buffer_name $name -net_name $name \
            -location [list [expr {$x + 10 * $tap}] $y]
        lappend taps $name
        puts "cts: [$inst getName] with $sinks sinks tapped from [$gate_net getName]"
    }
}
detailed_placement
foreach name $taps {
    [inserted $name] setPlacementStatus FIRM
    [inserted $name] setSourceType NETLIST
}

# clock tree
# Trees are built below the trunk only, one for each gated or free-running net. Liberty's fanout limit
# of 8 binds the tree too, so the leaves are clustered by eight at most, and the SRAM clock pins in pairs.
set tree_nets {}
foreach name {clk_core_free_buffer path_clock_buffer bank_clock_buffer} {
    lappend tree_nets [[output_net [inserted $name]] getName]
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && $inst ni [list $root_gate(path) $root_gate(bank)]} {
        lappend tree_nets [[output_net $inst] getName]
    }
}
puts "cts: [llength $tree_nets] clock nets below the trunk: $tree_nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size 2 -macro_clustering_max_diameter $cts_cluster_diameter \
    -obstruction_aware -apply_ndr none -repair_clock_nets

# The builder's first buffer under a register-level gate can drive 16 sinks, over Liberty's limit of
# 8, so its loads are split between two new buffers beside it.
foreach net [$block getNets] {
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

# leaf placement
# The tree builder found no room for the leaves of the west-channel registers over the SRAMs and the
# blocked strips, so it left them in the spine, up to 1 mm from their registers, and their clock pins
# broke the slew limit. Such a leaf buffer moves to the median point of its loads, which puts the long
# wire ahead of the leaf. A sink that the builder took from another region then moves to the nearest
# leaf of the same tree with room for it, or gets a leaf of its own under the nearest buffer that
# drives leaves.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc pin_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [location_um [$iterm getInst]] }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc distance_um {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}
proc tree_buffer {inst} {
    return [regexp {^(clkbuf|clksplit|clkleaf)_} [$inst getName]]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc tree_root {inst} {
    while {[tree_buffer $inst]} {
        set net [input_net $inst]
        if {$net eq "NULL"} break
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![tree_buffer $driver]} break
        set inst $driver
    }
    return [$inst getName]
}
proc load_count {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
}

set buffers {}
set leaves {}
foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} continue
    lappend buffers $inst
    set leaf 1
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} { set leaf 0 }
    }
    if {$leaf} { lappend leaves $inst }
}
set moved 0
foreach inst $leaves {
    if {[tree_root $inst] eq [$inst getName]} continue
    set points [lmap iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_um $iterm
    }]
    set target [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
    if {[distance_um $target [location_um $inst]] < $cts_leaf_move_um} continue
    $inst setLocation [ord::microns_to_dbu [lindex $target 0]] [ord::microns_to_dbu [lindex $target 1]]
    incr moved
}
detailed_placement

set reattached 0
set own_leaves 0
foreach inst $buffers {
    set root [tree_root $inst]
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal] || [tree_buffer [$iterm getInst]]} continue
        set point [pin_um $iterm]
        if {[distance_um $point [location_um $inst]] <= 2 * $cts_cluster_diameter} continue
        set best ""
        set best_distance [expr {2 * $cts_cluster_diameter}]
        foreach other $leaves {
            if {$other eq $inst || [tree_root $other] ne $root} continue
            if {[load_count [output_net $other]] >= $cts_cluster_size} continue
            set distance [distance_um $point [location_um $other]]
            if {$distance < $best_distance} { set best $other; set best_distance $distance }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [output_net $best]
            incr reattached
            continue
        }
        set best ""
        set best_distance 1e9
        foreach other $leaves {
            if {[tree_root $other] ne $root} continue
            set parent [input_net $other]
            if {$parent eq "NULL" || [load_count $parent] >= $cts_cluster_size} continue
            set distance [distance_um $point [location_um [$parent getFirstDriverInst]]]
            if {$distance < $best_distance} { set best $parent; set best_distance $distance }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        set name clkleaf_[incr own_leaves]_
        insert_buffer -buffer_cell $cts_root_buffer -net [$best getName] -load_pins [get_pins [$iterm getName]] \
            -buffer_name $name -net_name $name -location $point
    }
}
detailed_placement
puts "cts: $moved leaf buffers moved to their loads, $reattached far sinks moved to a nearer leaf, $own_leaves given a leaf of their own"

# branch balancing
# The free-running branch and the bank gate's own registers have shallow trees, so a few buffers at the
# root of each bring them within the skew target of the deepest branches, the register-level gates.
foreach {net_name count} $cts_branch_delay {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "cts: no clock net $net_name to delay" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set location [location_um $driver]
    for {set index 1} {$index <= $count} {incr index} {
        insert_buffer -buffer_cell $cts_root_buffer -net $net_name -buffer_name ${net_name}_delay_$index \
            -location $location
        set net_name [[output_net [inserted ${net_name}_delay_$index]] getName]
    }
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
