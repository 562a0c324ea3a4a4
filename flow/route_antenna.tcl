# Antenna repair and nets left marked, on the detailed route
# This runs in a session of its own: in the routing session, the detailed router refused the guides of
# the diode step's incremental global route as congested (DRT-0352).
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/route

read_db $out/detailed_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Antenna diodes go in after detailed routing. Ahead of it, the diode step's incremental global route
# kept ripping up nets around the few GCells that stay over capacity and had not ended after 12 minutes.
# That incremental route marks its guides congested, since a few GCells stay over capacity, and the
# detailed router refuses such guides (DRT-0352), so they are written again unmarked.
proc unmark_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set guides [$net getGuides]
        if {![llength [lmap guide $guides { if {![$guide isCongested]} continue; set guide }]]} continue
        set saved [lmap guide $guides {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]
        }]
        $net clearGuides
        foreach entry $saved {
            lassign $entry layer via_layer box connected jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsConnectedToTerm $connected
            $guide setIsJumper $jumper
        }
        incr count
    }
    puts "route: guides of $count nets unmarked"
}
if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    unmark_congested_guides
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
}
# Nets still marked after detailed routing are routed again from a new global route. The markers seen
# were Metal5 shorts to the SRAM straps right inside an SRAM pin edge, on nets whose global route had
# crossed the SRAM through one of the GCells left over capacity.
set marked {}
set report [open $out/drc.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {srcs: (.*)} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $marked} { lappend marked $name }
    }
}
close $report
if {[llength $marked]} {
    puts "route: routing again [join $marked]"
    remove_fillers
    set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    foreach name $marked {
        set net [[ord::get_db_block] findNet $name]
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
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas]} {
        remove_fillers
        repair_antennas $diode_cell -iterations 5 -ratio_margin 20
        unmark_congested_guides
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
    }
}
check_antennas -report_file $out/antenna.rpt

write_db $out/route.odb
