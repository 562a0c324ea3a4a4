# The fix's nets routed alone in a scratch session read from a DEF in which every other net is special
source $::env(FLOW_CONFIG)
set out $::env(PATCH_OUT)
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PATCH_SCRATCH_DEF)

set block [ord::get_db_block]
set nets [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net }}]
puts "route-patch: [llength $nets] nets to route"

# The fix's long nets run on Metal4 and Metal5, where the held wiring leaves room, and come down to a
# pin only in its own tile. On Metal2 and Metal3 they broke the antenna ratio at the far gate.
set_routing_layers -signal [join $patch_route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

# The gate-side wiring of a long net climbs a layer near the gate, since the sign-off's antenna check
# of the GDS counts an SRAM pin's own metal, which the router's check leaves out.
if {$patch_antenna_margin > 0} {
    repair_antennas -jumper_only -ratio_margin $patch_antenna_margin
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $patch_route_iterations -verbose 1

# A net that still breaks the ratio is routed again from a new global route with jumpers, since a
# diode would change the base layers. The jumpers go in at the global route, so its wires go first.
proc antenna_nets {report} {
    set file [open $report]
    set names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    return [lsort -unique [lmap {match name} $names { set name }]]
}
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $out/antenna.rpt]
    puts "route-patch: $violations nets over the antenna ratio by the router's check"
    if {$violations == 0} break
    set_routing_layers -signal [join $patch_route_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    foreach name [antenna_nets $out/antenna.rpt] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -allow_congestion
    repair_antennas -jumper_only -ratio_margin [expr {$patch_antenna_margin + 10 * $round}]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $patch_route_iterations -verbose 1
}
write_def $::env(PATCH_ROUTED_DEF)
