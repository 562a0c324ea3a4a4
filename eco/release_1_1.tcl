# Release 1.1 on release 1.0's final database
# The rotator's outputs saturate to -2047. The old logic gives 0x800 both for a saturated low value
# and for a rounded value of exactly -2048, and the new rule gives 0x801 in both cases. Every other
# code is unchanged, so each saturation cone keeps its cells and gets a detector of 0x800 on the output
# register's D pins that sets bit 0: d0 = rotated[0] | (rotated[11] & !rotated[10] & ... & !rotated[1]).
# The BIST interface's enable_2, which drives the SRAMs' BIST_EN pins, loses its reset.
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set db_file [expr {[info exists ::env(ECO1_IN)] ? $::env(ECO1_IN) : "build/kestrel_dbf/final/final.odb"}]
set out [expr {[info exists ::env(ECO1_OUT)] ? $::env(ECO1_OUT) : "$build_dir/eco"}]
file mkdir $out

proc step_done {name} {
    global step_start
    puts [format "eco1: %-24s %6d s" $name [expr {[clock seconds] - $step_start}]]
    set step_start [clock seconds]
}
set step_start [clock seconds]

read_db $db_file
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
# The incremental global route starts before any edit, so that it sees every new net and connection.
global_route -start_incremental
step_done "read"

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

# saturation cones
# Each output bit is traced back from its port through the output buffer to the east output register.
# The register's D net is the cone's output.
proc output_register {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco1: $port_name has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { error "eco1: [$inst getName] between $port_name and its register is no buffer" }
        set net [[lindex $inputs 0] getNet]
    }
    error "eco1: no register within four stages of $port_name"
}

set cones {}
foreach lane {0 1 2 3} {
    foreach part {real imag} offset {0 12} {
        set d_nets {}
        set registers {}
        for {set bit 0} {$bit < 12} {incr bit} {
            set register [output_register "m_axis_tdata\[[expr {$lane * 24 + $offset + $bit}]\]"]
            set d_net [[$register findITerm D] getNet]
            if {[$d_net getFirstOutput] eq "NULL"} { error "eco1: [$register getName] D has no driver" }
            lappend registers $register
            lappend d_nets $d_net
        }
        dict set cones "lane${lane}_$part" [list $registers $d_nets]
        puts "eco1: lane $lane $part: bit 0 register [[lindex $registers 0] getName], D net [[lindex $d_nets 0] getName]"
    }
}
if {[dict size $cones] != 8} { error "eco1: [dict size $cones] saturation cones found, 8 expected" }

# detectors
proc new_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: could not create $name" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco1: could not create net $name" }
    return $net
}
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

set added {}
dict for {cone members} $cones {
    lassign $members registers d_nets
    set register [lindex $registers 0]
    set location [$register getLocation]
    set prefix eco1_${cone}

    set low [new_cell sg13g2_nor4_1 ${prefix}_nor_low $location]
    set middle [new_cell sg13g2_nor4_1 ${prefix}_nor_middle $location]
    set high [new_cell sg13g2_nor2_1 ${prefix}_nor_high $location]
    set detect [new_cell sg13g2_and4_1 ${prefix}_detect $location]
    set merge [new_cell sg13g2_or2_1 ${prefix}_merge $location]
    lappend added $low $middle $high $detect $merge

    foreach pin {A B C D} bit {1 2 3 4} { hook $low $pin [lindex $d_nets $bit] }
    foreach pin {A B C D} bit {5 6 7 8} { hook $middle $pin [lindex $d_nets $bit] }
    foreach pin {A B} bit {9 10} { hook $high $pin [lindex $d_nets $bit] }
    foreach inst [list $low $middle $high] name {low middle high} {
        set net [new_net ${prefix}_${name}_zero]
        hook $inst Y $net
        hook $detect [dict get {low A middle B high C} $name] $net
    }
    hook $detect D [lindex $d_nets 11]
    set net [new_net ${prefix}_minimum]
    hook $detect X $net
    hook $merge B $net

    # bit 0: the old D net feeds the OR gate, which drives the register
    set d_pin [$register findITerm D]
    set old_bit0 [lindex $d_nets 0]
    $d_pin disconnect
    hook $merge A $old_bit0
    set net [new_net ${prefix}_bit0]
    hook $merge X $net
    $d_pin connect $net
}
# BIST enable
# The register's reset pin is tied high by a new tie cell beside it.
set anchors [dict values [dict map {cone members} $cones { lindex $members 0 0 }]]
set enable [$block findInst {u_bist_if.enable_2$_DFF_PN0_}]
if {$enable eq "NULL" || ![[$enable getMaster] isSequential]} { error "eco1: no register u_bist_if.enable_2" }
set reset_pin [$enable findITerm RESET_B]
set tie [new_cell [lindex $tie_high 0] eco1_bist_enable_tie [$enable getLocation]]
set net [new_net eco1_bist_enable_high]
hook $tie [lindex $tie_high 1] $net
$reset_pin disconnect
$reset_pin connect $net
lappend added $tie
lappend anchors $enable
puts "eco1: [$enable getName] RESET_B tied high by [$tie getName]"

foreach inst $added {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[$mterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
}
global_connect
puts "eco1: [llength $added] cells added"
step_done "detectors"

# placement
# Only fill gives way. The fill around each changed register is taken out, every other cell is locked, and the
# legalizer places the new cells in the freed sites. Fill that overlaps no new cell is put back under
# its own name, and the rest of the freed sites get new fill.
set window 12.0
set window_dbu [ord::microns_to_dbu $window]
set removed_fill {}
foreach anchor $anchors {
    set box [$anchor getBBox]
    set x_low [expr {[$box xMin] - $window_dbu}]
    set x_high [expr {[$box xMax] + $window_dbu}]
    set y_low [expr {[$box yMin] - $window_dbu}]
    set y_high [expr {[$box yMax] + $window_dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} continue
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high || [$fill_box yMax] <= $y_low || [$fill_box yMin] >= $y_high} continue
        lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco1: [llength $removed_fill] fill cells taken out"

set status {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }

# Fill that a new cell overlaps is replaced by fill in the sites that the new cells leave free.
set site_width [[$db findMaster sg13g2_fill_1] getWidth]
set fill_sizes {}
foreach master $fill_cells { lappend fill_sizes [list [expr {[[$db findMaster $master] getWidth] / $site_width}] $master] }
set fill_sizes [lsort -integer -decreasing -index 0 $fill_sizes]
set kept_fill 0
set replaced_fill {}
set new_fill 0
foreach fill $removed_fill {
    lassign $fill name master location orient
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set covered {}
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
            lappend covered [list [expr {max([$box xMin], $x)}] [expr {min([$box xMax], $x + $width)}]]
        }
    }
    if {![llength $covered]} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept_fill
        continue
    }
    lappend replaced_fill $name
    set start $x
    foreach span [concat [lsort -integer -index 0 $covered] [list [list [expr {$x + $width}] [expr {$x + $width}]]]] {
        lassign $span span_low span_high
        set sites [expr {($span_low - $start) / $site_width}]
        foreach size $fill_sizes {
            lassign $size count filler
            while {$sites >= $count} {
                set inst [odb::dbInst_create $block [$db findMaster $filler] eco1_fill_[incr new_fill]]
                $inst setOrient $orient
                $inst setLocation $start $y
                $inst setPlacementStatus PLACED
                set start [expr {$start + $count * $site_width}]
                set sites [expr {$sites - $count}]
            }
        }
        set start [expr {max($start, $span_high)}]
    }
}
global_connect
check_placement -verbose
set file [open $out/removed_cells.txt w]
puts $file "# fill cells that the new cells replace, written by eco/release_1_1.tcl"
foreach name [lsort $replaced_fill] { puts $file $name }
close $file
puts "eco1: [llength $replaced_fill] fill cells replaced by $new_fill, $kept_fill put back"
foreach inst $added {
    set box [$inst getBBox]
    puts [format "eco1: %-36s %-14s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
step_done "placement"

# wires of changed nets
set changed {}
foreach inst $added {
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
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [[$inst getMaster] getName] in $fill_cells} continue
    if {$cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { incr moved }
}
if {$moved} { error "eco1: $moved cells of the start database moved" }
set file [open $out/rerouted_nets.txt w]
puts $file "# nets whose pins changed, written by eco/release_1_1.tcl"
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file
puts "eco1: [dict size $changed] nets to route again"

foreach name [dict keys $changed] {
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
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
step_done "incremental global route"

set route_end_iteration 30
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
step_done "detailed route"

# Every changed net must have its wires, since the router counts no violation on an unrouted net.
set unrouted {}
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "eco1: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]" }

# The patch adds short nets only, and no diode fits without moving fill, so an antenna fault stops the stage.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

write_db $out/eco.odb

set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco1: $markers router violations"
if {$antenna_nets > 0} { error "eco1: $antenna_nets nets break the antenna rules, see $out/antenna.rpt" }
if {$markers > 0} {
    error "eco1: detailed routing ends with $markers violations, see $out/drc.rpt"
}
