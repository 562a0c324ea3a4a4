# Post-route repair on extracted parasitics: slew, capacitance, fanout, hold and setup, routed incrementally
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set db_file [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build_dir/route/route.odb"}]
set spef_dir [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/extract"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/eco/round1"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file mkdir $out
file delete $out/repaired.rpt

proc step_done {name} {
    global step_start
    puts [format "eco: %-22s %6d s" $name [expr {[clock seconds] - $step_start}]]
    set step_start [clock seconds]
}
set step_start [clock seconds]

read_db $db_file
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
set block [ord::get_db_block]
set strong_buffer sg13g2_buf_8
step_done "read"

# Nets are compared by their pins after the repair, and cells by place and master, so that only the
# nets whose pins changed or moved lose their wires.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set hold_count_before [llength [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*"]]

# parasitics
# Every net is first given the estimate from its global route, and the extracted parasitics then
# replace it on the nets that the repair leaves alone. A net that the repair splits or moves is
# estimated again from its incremental global route, which sees the detours that a Steiner tree
# misses. Without this, split nets were timed with no wire at all.
remove_fillers
global_route -start_incremental
# Later rounds do not estimate from global routes, which, rebuilt from the first round's wires, missed
# a pin of one net and stopped the repair (RSZ-0074). The second round estimates nothing, as it was
# first run. The nets that it split were then timed with no wire, and its setup came out 0.2 ns short
# after routing, so from the third round on they are estimated from placement.
if {$round == 1} { estimate_parasitics -global_routing } elseif {$round >= 3} { estimate_parasitics -placement }
foreach corner $corners { read_spef -corner $corner $spef_dir/$corner.spef }
step_done "parasitics"

# slew, capacitance and fanout
# A second pass takes the nets that the first one made.
repair_design -slew_margin 10 -cap_margin 10
repair_design -slew_margin 10 -cap_margin 10
step_done "repair_design"

# A wire that detours around the SRAMs has more resistance than a repeater on its Steiner tree can
# hide. An SRAM input still over its slew limit therefore gets a buffer right at the pin, and any
# other net still over a limit gets a stronger driver: a buffer is swapped for the largest size,
# and a gate gets that buffer beside it.
set violators $out/electrical_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set file [open $violators]
set lines [split [read $file] \n]
close $file
set sram_pins {}
set drivers {}
foreach line $lines {
    if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    # Only an SRAM input gets a buffer at the pin. A buffer placed that way on an SRAM output left the
    # output driving the buffer's output net as well.
    if {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
        set key [list [get_full_name $net] [$inst getName]]
        if {![dict exists $sram_pins $key] || $pin_name ni [dict get $sram_pins $key]} {
            dict lappend sram_pins $key $pin_name
        }
    } else {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} { dict set drivers [get_full_name $driver] [get_full_name $net] }
    }
}
# An SRAM output within 10% of its capacitance limit is treated as over it, since the sign-off's
# extraction read 64.08 fF on one where ours read 60 fF against a limit of 64 fF (run 07).
report_check_types -max_capacitance -max_count 200 -digits 4 > $out/capacitance_worst.rpt
set file [open $out/capacitance_worst.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin_name limit load slack]} continue
    if {$slack > 0.1 * $limit} continue
    set pin [get_pins $pin_name]
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [get_property $pin direction] ne "output"} continue
    dict set drivers $pin_name [get_full_name [get_nets -of_objects $pin]]
}
close $file

proc pin_location {pin} {
    set box [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
set pin_buffers 0
dict for {key pin_names} $sram_pins {
    set location [pin_location [get_pins [lindex $pin_names 0]]]
    # The net is named only for several pins, since insert_buffer takes it from a single pin.
    set net_option [expr {[llength $pin_names] > 1 ? [list -net [lindex $key 0]] : {}}]
    insert_buffer -buffer_cell $strong_buffer {*}$net_option -load_pins [get_pins $pin_names] -location $location \
        -buffer_name eco_pin_[incr pin_buffers] -net_name eco_pin_net_$pin_buffers
}
set driver_fixes 0
dict for {driver_name net_name} $drivers {
    set cell [get_cells -of_objects [get_pins $driver_name]]
    set master [get_property $cell ref_name]
    if {$master in {sg13g2_buf_8 sg13g2_buf_16}} continue
    incr driver_fixes
    if {[regexp {^sg13g2_buf_} $master]} {
        replace_cell $cell $strong_buffer
        continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set location [pin_location [get_pins $driver_name]]
    } else {
        set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] { ord::dbu_to_microns $value }]
    }
    insert_buffer -buffer_cell $strong_buffer -net $net_name -location $location \
        -buffer_name eco_drive_$driver_fixes -net_name eco_drive_net_$driver_fixes
}
puts "eco: $pin_buffers buffers at SRAM pins, $driver_fixes drivers made stronger"

# Antenna diodes count toward Liberty's fanout limit of 8, and repair_design leaves a net that is over
# it only because of its diodes. Such a net keeps its diodes and drives its other loads through a
# buffer beside the driver.
set fanout_fixes 0
report_check_types -max_fanout -violators > $out/fanout_violators.rpt
set file [open $out/fanout_violators.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> driver_name]} continue
    set net [get_nets -of_objects [get_pins $driver_name]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $diode_cell} { lappend loads $pin }
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
    insert_buffer -buffer_cell $strong_buffer -net [get_full_name $net] -load_pins $loads \
        -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name eco_fanout_[incr fanout_fixes] -net_name eco_fanout_net_$fanout_fixes
}
close $file
puts "eco: $fanout_fixes nets over the fanout limit with their diodes given a buffer"
step_done "electrical leftovers"

# hold at both corners
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 0.0 -hold_margin $hold_margin
step_done "repair hold"

# Endpoints that the hold repair leaves (RSZ-0064) get a delay cell right in front of the pin.
set mended 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    if {![$end is_check]} continue
    set pin [$end pin]
    set name [get_full_name $pin]
    set location [pin_location $pin]
    set cell [expr {[$end slack] < -0.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    puts "eco: delay cell $cell at $name, hold slack [format %.3f [$end slack]]"
    insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name eco_hold_[incr mended] \
        -net_name eco_hold_net_$mended -location $location
}
set_dont_use $hold_cells
step_done "hold endpoints ($mended)"

# setup
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 6
step_done "repair setup"

# weak drivers on long wires
# The repair leaves a gate of the smallest size on a long wire where it has no larger size and the
# rebuffering finds no gain on the wire's extracted parasitics. In run 07 an xnor2_1 drove 364 um to
# u_ramp.g_lane[2].ramp[15] in 1.44 ns at slow, and the path's slack moved by 0.26 ns as neighbouring
# nets were rerouted. On each path within eco_weak_window of a miss, a stage slower than eco_stage_delay at
# slow therefore gets a strong buffer beside its driver, or a buffer driver is swapped for that size.
# The window is wider than the margin, since in a trial on run 07's database the APB read paths, at
# +0.30 ns in this estimate, routed to +0.004 ns through stages of 0.5 to 1.4 ns.
set weak_fixes 0
set weak_seen {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_weak_window] {
    set previous_arrival ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]
        set previous_arrival $arrival
        if {$delay <= $eco_stage_delay || [get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        if {[dict exists $weak_seen $name]} continue
        dict set weak_seen $name 1
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        set db_inst [sta::sta_to_db_inst $cell]
        set net [get_nets -of_objects $pin]
        if {[[$db_inst getMaster] isBlock] || $master in {sg13g2_buf_8 sg13g2_buf_16}
            || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        puts "eco: stage of [format %.3f $delay] ns at $name ($master)"
        incr weak_fixes
        if {[regexp {^sg13g2_buf_} $master]} {
            replace_cell $cell $strong_buffer
            continue
        }
        insert_buffer -buffer_cell $strong_buffer -net [get_full_name $net] \
            -location [lmap value [$db_inst getLocation] { ord::dbu_to_microns $value }] \
            -buffer_name eco_weak_$weak_fixes -net_name eco_weak_net_$weak_fixes
    }
}
step_done "weak drivers ($weak_fixes)"

# estimate before routing
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only >> $out/repaired.rpt
}
report_tns -max -digits 3 >> $out/repaired.rpt
report_tns -min -digits 3 >> $out/repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/repaired.rpt
set hold_count [llength [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*"]]
puts "eco: [expr {$hold_count - $hold_count_before}] delay cells added, $hold_count in all"

# legalization
# Cells that the repair left alone are locked, so that only new and resized cells move.
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
check_placement -verbose
step_done "legalization"

# wires of changed nets
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)]
        && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} { dict set changed $name 1 }
}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
step_done "incremental global route"

# detailed route, up to Metal5, with fill placed first as in the routing stage
# Markers left after the first few iterations did not clear in later ones (three Metal5 shorts
# stayed from the 3rd iteration to the 16th), so the router stops at 30 and the marked nets get a
# new global route instead.
set route_end_iteration 30
filler_placement $fill_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
step_done "detailed route"

proc marked_nets {report_file} {
    set marked {}
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {![regexp {srcs: (.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $marked} { lappend marked $name }
        }
    }
    close $report
    return $marked
}

# marked nets
set pin_edge_band 16.0
set marked [marked_nets $out/drc.rpt]
if {[llength $marked]} {
    puts "eco: routing again [join $marked]"
    remove_fillers
    # The markers seen were shorts on Metal4 and Metal5 just inside an SRAM pin edge, where a net that
    # the global route laid over the SRAM must jog between the SRAM's own Metal4 pins to reach a Metal5
    # track below the first strap. The new global route therefore has no Metal5 capacity on a band
    # along every SRAM pin edge.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pin_y 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin_y [expr {$pin_y + [[$iterm getBBox] yCenter]}]
            incr pins
        }
        set x_low [ord::dbu_to_microns [$box xMin]]
        set x_high [ord::dbu_to_microns [$box xMax]]
        if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2} {
            set y_high [ord::dbu_to_microns [$box yMax]]
            set y_low [expr {$y_high - $pin_edge_band}]
        } else {
            set y_low [ord::dbu_to_microns [$box yMin]]
            set y_high [expr {$y_low + $pin_edge_band}]
        }
        set_global_routing_region_adjustment [list $x_low $y_low $x_high $y_high] -layer Metal5 -adjustment 1.0
    }
    set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    foreach name $marked {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        # A pin connected again marks the net for the incremental global route.
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    step_done "marked nets"
}

if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    step_done "antenna repair"
}
check_antennas -report_file $out/antenna.rpt

write_db $out/eco.odb

# The stage fails on any marker, since the sign-off allows none.
set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $markers router violations"
if {$markers > 0} {
    error "eco: detailed routing ends with $markers violations, see $out/drc.rpt"
}
