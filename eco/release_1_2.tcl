# Release 1.2 on release 1.1's final database: spare cells, with no function change
# Clusters of spare gates, a spare register and their ties go into free sites, spread over the
# standard-cell area so that every register lies within the reach of a complete cluster
# (doc/floorplan.rst, section Spare cells). No start cell moves; only fill gives way. Only the spares'
# tie nets are new, and the router's reroutes of other nets are counted.
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set db_file [expr {[info exists ::env(ECO2_IN)] ? $::env(ECO2_IN) : $start_db}]
set out [expr {[info exists ::env(ECO2_OUT)] ? $::env(ECO2_OUT) : "$build_dir/eco/spares"}]
file mkdir $out

proc step_done {name} {
    global step_start
    puts [format "eco2: %-24s %6d s" $name [expr {[clock seconds] - $step_start}]]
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
# The incremental global route starts before any edit, so that it sees every new net.
global_route -start_incremental
write_def $out/start.def
step_done "read"

foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} { error "eco2: the start database already has spare [$inst getName]" }
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# regions
# The SRAM edges cut the core into bands and columns, found by query: the buffer SRAM rows and what
# lies between them from south to north, and the west SRAMs, spine, trim SRAMs and east region from
# west to east.
set core [$block getCoreArea]
set buffers {}
set trims {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $buffer_sram} { lappend buffers $inst }
    if {$master eq $trim_sram} { lappend trims $inst }
}
if {[llength $buffers] != 4 || [llength $trims] != 4} { error "eco2: [llength $buffers] buffer and [llength $trims] trim SRAMs found, 4 and 4 expected" }
set y_edges [list [um [$core yMin]]]
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $buffers] {
    lappend y_edges [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]
}
lappend y_edges [um [$core yMax]]
set y_edges [lsort -real -unique $y_edges]
set band_names {lane0 channel_lower lane1 central lane2 channel_upper lane3 north}
if {[llength $y_edges] != [llength $band_names] + 1} { error "eco2: band edges $y_edges do not give [llength $band_names] bands" }
set x_edges [list [um [$core xMin]] [um [[[lindex $buffers 0] getBBox] xMax]] \
    [um [[[lindex $trims 0] getBBox] xMin]] [um [[[lindex $trims 0] getBBox] xMax]] [um [$core xMax]]]
set column_names {west spine trim east}
set regions {}
for {set band 0} {$band < [llength $band_names]} {incr band} {
    for {set column 0} {$column < [llength $column_names]} {incr column} {
        dict set regions "[lindex $band_names $band]_[lindex $column_names $column]" \
            [list [lindex $x_edges $column] [lindex $y_edges $band] [lindex $x_edges $column+1] [lindex $y_edges $band+1]]
    }
}
proc region_of {x y} {
    global regions
    dict for {name box} $regions {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { return $name }
    }
    return ""
}

# plan
# The gates and their low ties go around the anchor. The register goes into a slot of its own
# (spare_plan.py), since the dense channels have few runs of free sites as wide as the register, and its
# own two ties go beside it, so that its tie nets stay a few microns long.
set gates [expr {[llength $spare_mix] / 3}]
set widest 0
set cluster_area 0
set gate_low_pins 0
foreach {kind master levels} $spare_mix {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco2: no cell $master" }
    foreach {pin level} $levels {
        if {[$cell findMTerm $pin] eq "NULL"} { error "eco2: $master has no pin $pin" }
    }
    if {$kind eq "reg"} {
        set register_cell $master
        set register_levels $levels
        continue
    }
    set widest [expr {max($widest, [um [$cell getWidth]])}]
    set cluster_area [expr {$cluster_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    foreach {pin level} $levels {
        if {$level != 0} { error "eco2: $kind pin $pin is tied high, and only the register has a high tie" }
        incr gate_low_pins
    }
}
if {![info exists register_cell]} { error "eco2: the spare mix has no register (kind reg)" }
if {[llength [dict filter $register_levels value 0]] / 2 > $spare_tie_fanout} { error "eco2: the register has more low pins than one tie takes" }
set gate_ties [expr {int(ceil(double($gate_low_pins) / $spare_tie_fanout))}]
set tie_width [um [[$db findMaster [lindex $tie_low 0]] getWidth]]
set cluster_area [expr {$cluster_area + $gate_ties * $tie_width * [um [[$db findMaster [lindex $tie_low 0]] getHeight]]}]
set register_width [um [[$db findMaster $register_cell] getWidth]]
puts [format "eco2: a cluster holds %d spares and %d ties; gates and their %d low ties take %.1f um2, the register a slot of %.2f um" \
    $gates [expr {$gate_ties + 2}] $gate_ties $cluster_area $register_width]

set file [open $out/placement.txt w]
puts $file "# regions, registers, logic and fill of $db_file, written by eco/release_1_2.tcl"
dict for {name box} $regions { puts $file "region $name $box" }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] in $fill_cells} {
        puts $file "fill [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]"
        continue
    }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set region [region_of $x $y]
    if {$region eq ""} { error "eco2: [$inst getName] lies in no region" }
    puts $file "[expr {[$master isSequential] ? "reg" : "logic"}] $x $y $region"
}
close $file
exec python3 eco/spare_plan.py $out/placement.txt $out/plan.txt --reach $spare_reach --spread $spare_spread \
    --share $spare_share --gates $gates --area $cluster_area --min-run $widest --register-width $register_width \
    --site [um [[$db findMaster sg13g2_fill_1] getWidth]] \
    --window-x $spare_window_x --window-y $spare_window_y >@ stdout 2>@ stderr
step_done "plan"

# spares
proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco2: could not create $name" }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco2: could not create net $name" }
    return $net
}

set added {}
set new_nets {}
set anchors {}
set file [open $out/plan.txt]
foreach line [split [read $file] "\n"] {
    if {[string match "cluster *" $line]} { lappend anchors [lrange $line 1 end] }
}
close $file
set registers {}
foreach anchor $anchors {
    lassign $anchor region number x y register_x register_y
    set prefix [format "%s_%s_%02d" $spare_prefix $region $number]
    # the gates' low ties, connected in the order of the mix here and to the nearest tie once placed
    set low_nets {}
    for {set index 0} {$index < $gate_ties} {incr index} {
        set tie [new_cell [lindex $tie_low 0] ${prefix}_tielo$index $x $y]
        set net [new_net ${prefix}_low$index]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        lappend low_nets $net
        lappend added $tie
        lappend new_nets $net
    }
    set low_pin 0
    foreach {kind master levels} $spare_mix {
        if {$kind eq "reg"} continue
        set inst [new_cell $master ${prefix}_$kind $x $y]
        lappend added $inst
        foreach {pin level} $levels {
            [$inst findITerm $pin] connect [lindex $low_nets [expr {$low_pin / $spare_tie_fanout}]]
            incr low_pin
        }
    }
    # the register with a low and a high tie of its own, side by side in its slot
    set register [new_cell $register_cell ${prefix}_reg $register_x $register_y]
    set low [new_cell [lindex $tie_low 0] ${prefix}_tielo$gate_ties $register_x $register_y]
    set high [new_cell [lindex $tie_high 0] ${prefix}_tiehi $register_x $register_y]
    set low_net [new_net ${prefix}_low$gate_ties]
    set high_net [new_net ${prefix}_high]
    [$low findITerm [lindex $tie_low 1]] connect $low_net
    [$high findITerm [lindex $tie_high 1]] connect $high_net
    foreach {pin level} $register_levels {
        [$register findITerm $pin] connect [expr {$level ? $high_net : $low_net}]
    }
    lappend added $register $low $high
    lappend new_nets $low_net $high_net
    lappend registers [list $register $low $high]
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[$mterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
}
global_connect
puts "eco2: [llength $anchors] clusters, [llength $added] cells added, [llength $new_nets] tie nets"
step_done "spares"

# placement
# Only fill gives way. The fill in each cluster's window is taken out, every other cell is locked, and
# the legalizer places the spares in the freed sites. Fill that overlaps no spare is put back under its
# own name, and the rest of the freed sites get new fill.
set removed_fill {}
foreach anchor $anchors {
    lassign $anchor region number x y
    set x_low [ord::microns_to_dbu [expr {$x - $spare_window_x}]]
    set x_high [ord::microns_to_dbu [expr {$x + $spare_window_x}]]
    set y_low [ord::microns_to_dbu [expr {$y - $spare_window_y}]]
    set y_high [ord::microns_to_dbu [expr {$y + $spare_window_y}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_cells} continue
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] <= $x_low || [$fill_box xMin] >= $x_high || [$fill_box yMax] <= $y_low || [$fill_box yMin] >= $y_high} continue
        lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
# Each spare register goes into its planned slot, in the row's orientation, and stays there. The fill
# beside it, a row up and down, is taken out for its two ties.
set slotted {}
set register_ties {}
foreach group $registers {
    lassign $group register low high
    lassign [$register getLocation] x y
    set width [[$register getMaster] getWidth]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} { set row $candidate }
    }
    if {$row eq ""} { error "eco2: no row holds [$register getName] at [um $x] [um $y]" }
    # The orientation first, since it moves the cell about its origin
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus LOCKED
    lappend slotted $register
    dict set register_ties [$low getName] $register
    dict set register_ties [$high getName] $register
    set box [$register getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set margin [ord::microns_to_dbu $spare_window_x]
    foreach fill [$block getInsts] {
        if {[[$fill getMaster] getName] ni $fill_cells} continue
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] <= [$box xMin] - $margin || [$fill_box xMin] >= [$box xMax] + $margin \
            || [$fill_box yMax] <= [$box yMin] - $height || [$fill_box yMin] >= [$box yMax] + $height} continue
        lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient]]
        odb::dbInst_destroy $fill
    }
}
puts "eco2: [llength $removed_fill] fill cells taken out"

set spare_gates {}
foreach inst $added { if {$inst ni $slotted} { dict set spare_gates [$inst getName] 1 } }
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $spare_gates [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
foreach inst $slotted { $inst setPlacementStatus PLACED }

# Fill that a spare overlaps is replaced by fill in the sites that the spares leave free.
set site_width [[$db findMaster sg13g2_fill_1] getWidth]
set fill_sizes {}
foreach master $fill_cells { lappend fill_sizes [list [expr {[[$db findMaster $master] getWidth] / $site_width}] $master] }
set fill_sizes [lsort -integer -decreasing -index 0 $fill_sizes]
set kept_fill 0
set replaced_fill {}
set new_fill 0
# spares by row, for the overlap test
set by_row {}
foreach inst $added {
    dict lappend by_row [[$inst getBBox] yMin] $inst
}
foreach fill $removed_fill {
    lassign $fill name master location orient
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set covered {}
    foreach inst [expr {[dict exists $by_row $y] ? [dict get $by_row $y] : {}}] {
        set box [$inst getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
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
                set inst [odb::dbInst_create $block [$db findMaster $filler] eco2_fill_[incr new_fill]]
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
puts "eco2: [llength $replaced_fill] fill cells replaced by $new_fill, $kept_fill put back"

# Every start cell keeps its cell, place and orientation.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [[$inst getMaster] getName] in $fill_cells} continue
    if {$cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { incr moved }
}
if {$moved} { error "eco2: $moved cells of the start database moved" }
# Each spare's centre must lie within the spread of its anchor, since the plan's cover radius counts on it.
set spread_worst 0
foreach anchor $anchors {
    lassign $anchor region number x y register_x register_y
    set prefix [format "%s_%s_%02d" $spare_prefix $region $number]
    foreach inst $added {
        if {![string match ${prefix}_* [$inst getName]] || $inst in $slotted} continue
        set box [$inst getBBox]
        if {[dict exists $register_ties [$inst getName]]} {
            # a register's tie, measured from the register
            set register_box [[dict get $register_ties [$inst getName]] getBBox]
            set distance [um [expr {max(abs([$box xMin] - [$register_box xMin]), abs([$box xMax] - [$register_box xMax])) \
                + abs([$box yMin] - [$register_box yMin])}]]
            if {$distance > $spare_window_x + [um [$register_box getDX]]} { error "eco2: [$inst getName] lies $distance um from its register" }
            continue
        }
        # centre to anchor, as the reach check measures from centres
        set distance [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - $x) + abs(([um [$box yMin]] + [um [$box yMax]]) / 2 - $y)}]
        set spread_worst [expr {max($spread_worst, $distance)}]
        if {$distance > $spare_spread} { error "eco2: [$inst getName] lies $distance um from its anchor, over the spread of $spare_spread um" }
    }
}
puts [format "eco2: farthest spare %.1f um from its anchor" $spread_worst]

# Each gate input moves to the nearest low tie of its cluster that has room, nearest pairs first, so
# that the tie nets stay short.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set longest 0
foreach anchor $anchors {
    lassign $anchor region number
    set prefix [format "%s_%s_%02d" $spare_prefix $region $number]
    set ties {}
    for {set index 0} {$index < $gate_ties} {incr index} { lappend ties [$block findInst ${prefix}_tielo$index] }
    set pins {}
    foreach tie $ties {
        set net [[$tie findITerm [lindex $tie_low 1]] getNet]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
    }
    set pairs {}
    foreach iterm $pins {
        lassign [pin_point $iterm] px py
        foreach tie $ties {
            set box [$tie getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            lappend pairs [list $distance $iterm $tie]
        }
    }
    set load {}
    set done {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance iterm tie
        if {[dict exists $done $iterm]} continue
        if {[dict exists $load $tie] && [dict get $load $tie] >= $spare_tie_fanout} continue
        dict incr load $tie
        dict set done $iterm 1
        set net [[$tie findITerm [lindex $tie_low 1]] getNet]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
        set longest [expr {max($longest, $distance)}]
    }
    if {[dict size $done] != [llength $pins]} { error "eco2: cluster $prefix has gate inputs left without a tie" }
}
puts [format "eco2: gate inputs tied to the nearest low tie, the farthest %.1f um away" [um $longest]]
step_done "placement"

# wires of the tie nets
foreach net $new_nets {
    # A pin connected again marks the net for the incremental global route.
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
step_done "incremental global route"

set route_end_iteration 30
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
step_done "detailed route"

set unrouted {}
foreach net $new_nets {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "eco2: [llength $unrouted] tie nets have no wires: [lrange $unrouted 0 9]" }

# The tie nets are short, but a neighbour that the router moved can break the antenna rules. Such a
# net is first routed again from a new global route. A net that still breaks them gets diodes from the
# stock repair in free sites: the fill is taken out and put back around them, and no other cell moves.
# Diodes count toward Liberty's fanout limit, so a net that they take over it stops the stage.
proc antenna_nets {report} {
    set file [open $report]
    set names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    return [lsort -unique [lmap {match name} $names { set name }]]
}
set diodes {}
set antenna_count [check_antennas -report_file $out/antenna_routed.rpt]
if {$antenna_count > 0} {
    set victims [antenna_nets $out/antenna_routed.rpt]
    puts "eco2: $antenna_count nets break the antenna rules after routing: $victims"
    set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    foreach name $victims {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    step_done "antenna nets routed again"
    set antenna_count [check_antennas -report_file $out/antenna_rerouted.rpt]
}
if {$antenna_count > 0} {
    set victims [antenna_nets $out/antenna_rerouted.rpt]
    puts "eco2: $antenna_count nets still break the antenna rules: $victims"
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cell_before($name)] || [string match "${spare_prefix}_*" $name] || [[$inst getMaster] getName] in $fill_cells} continue
        if {[[$inst getMaster] getName] ne $diode_cell} { error "eco2: the antenna repair added $name, no diode" }
        lappend diodes $inst
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cell_before($name)] || [[$inst getMaster] getName] in $fill_cells} continue
        if {$cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            error "eco2: the antenna repair moved $name"
        }
    }
    puts "eco2: [llength $diodes] diodes added: [lmap inst $diodes { $inst getName }]"
    foreach name $victims {
        set loads [llength [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {$loads > $spare_tie_fanout} { error "eco2: the diodes take $name to $loads loads, over Liberty's fanout limit" }
    }
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    step_done "antenna repair"
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# Spares and their tie nets are kept from every later repair. ODB refuses to connect a pin of a
# dont_touch cell, so this comes after the routing.
foreach inst $added { $inst setDoNotTouch 1 }
foreach net $new_nets { $net setDoNotTouch 1 }

write_db $out/eco.odb
write_def $out/eco.def
set file [open $out/added_cells.txt w]
puts $file "# spare cells and antenna diodes added, written by eco/release_1_2.tcl"
foreach inst [concat $added $diodes] { puts $file "[$inst getName] [[$inst getMaster] getName]" }
close $file
set file [open $out/new_nets.txt w]
puts $file "# tie nets added, written by eco/release_1_2.tcl"
foreach net $new_nets { puts $file [$net getName] }
close $file
exec python3 eco/reroutes.py $out/start.def $out/eco.def --new $out/new_nets.txt --cells $out/added_cells.txt \
    --out $out/rerouted_nets.txt >@ stdout 2>@ stderr

set report [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco2: $markers router violations"
if {$antenna_nets > 0} { error "eco2: $antenna_nets nets break the antenna rules, see $out/antenna.rpt" }
if {$markers > 0} {
    error "eco2: detailed routing ends with $markers violations, see $out/drc.rpt"
}
step_done "write"
