# Release 1.4 on release 1.3's final database: the per-lane saturation flags from spare cells, by
# connections alone. No cell is added, removed, moved or resized. Each lane's clip term is built beside
# its rotator from nets that the rotator already has, in one cluster, and travels through spare
# repeaters to a flag register beside the APB registers, which sits on the free-running core clock and
# takes E8's valid there. The repeaters are chosen to leave the fewest registers beyond the spares'
# reach.
#
#   clipped = high_real | high_imag | (minimum_real & !rotated[0]) | (minimum_imag & !rotated[12])
#
# where minimum is release 1.1's detector of an output of -2048 before the -2047 rule, which holds for
# every rounded value up to -2047, and rotated[0] tells -2047 apart. The stage writes the patched
# database with the changed nets unrouted, the list of changed nets and a summary of the spares used.
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $::env(ECO4_OUT)
file mkdir $out

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

read_db $start_db
set block [ord::get_db_block]

# nets by name, with the bracket escapes of the hierarchy
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco4: no net $name" }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco4: no instance $name" }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco4: [$net getName] has no driver" }
    return [centre [$driver getInst]]
}
proc loads {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

# candidate nets from the net finder's report
set candidates [dict create]
set report [open $::env(ECO4_MATCH)]
set target ""
while {[gets $report line] >= 0} {
    if {[regexp {^target (\S+) =} $line -> target]} continue
    if {$target ne "" && [regexp {^  (\S+)\s+(true|inverted)\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\d+)$} $line -> net polarity fanout]} {
        dict lappend candidates $target [list $net $polarity]
    }
}
close $report

# the candidate of one polarity with room for one more load, nearest to a point
proc nearest_candidate {target polarity point} {
    set best ""
    foreach candidate [expr {[dict exists $::candidates $target] ? [dict get $::candidates $target] : {}}] {
        lassign $candidate name sense
        if {$sense ne $polarity} continue
        set net [find_net $name]
        if {[loads $net] >= $::max_fanout} continue
        set gap [distance [driver_point $net] $point]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
    if {$best eq ""} { error "eco4: no $polarity net for $target with a free load near [lmap v $point {um $v}]" }
    return [lindex $best 0]
}

# spare clusters from the spare cell file
set spare_file [open $::env(ECO4_SPARES)]
set clusters [dict create]
while {[gets $spare_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign $line name cell x y orientation cluster kind
    dict set clusters $cluster $kind $name
}
close $spare_file
proc cluster_point {cluster} {
    return [centre [find_inst [dict get $::clusters $cluster reg]]]
}
set taken [dict create]
set broken [dict create]
proc take {cluster kind} {
    set name [dict get $::clusters $cluster $kind]
    if {[dict exists $::taken $name]} { error "eco4: spare $name taken twice" }
    dict set ::taken $name 1
    dict set ::broken $cluster 1
    return [find_inst $name]
}

# A cluster with one spare in use no longer counts as complete in the spares' reach (make spare-reach),
# so the repeaters are taken where they leave the fewest registers beyond the reach. For each register,
# the clusters whose farthest member lies within the reach, as the reach check measures it; the cost of
# a cluster's first spare is the number of registers that it alone still covers.
set covers [dict create]
set register_covers {}
set reach [dbu $spare_reach]
dict for {cluster members} $clusters {
    dict set cluster_centres $cluster [lmap name [dict values $members] { centre [find_inst $name] }]
    dict set covers $cluster {}
}
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    lassign [centre $inst] x y
    set near_clusters {}
    dict for {cluster points} $cluster_centres {
        set far 0
        foreach point $points {
            set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$gap > $far} { set far $gap }
            if {$far > $reach} break
        }
        if {$far <= $reach} {
            lappend near_clusters $cluster
            dict lappend covers $cluster [llength $register_covers]
        }
    }
    lappend register_covers $near_clusters
}
proc damage {cluster} {
    if {[dict exists $::broken $cluster]} { return 0 }
    set count 0
    foreach register [dict get $::covers $cluster] {
        set alone 1
        foreach other [lindex $::register_covers $register] {
            if {$other ne $cluster && ![dict exists $::broken $other]} { set alone 0; break }
        }
        incr count $alone
    }
    return $count
}
proc beyond_reach {} {
    set count 0
    foreach near_clusters $::register_covers {
        set left 0
        foreach cluster $near_clusters {
            if {![dict exists $::broken $cluster]} { set left 1; break }
        }
        if {!$left} { incr count }
    }
    return $count
}
proc before {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}
puts "eco4: [llength $register_covers] registers within the reach of [dict size $clusters] clusters"
proc free_cluster {point kinds {skip {}}} {
    set best ""
    dict for {cluster members} $::clusters {
        if {$cluster in $skip} continue
        set free 1
        foreach kind $kinds {
            if {[dict exists $::taken [dict get $members $kind]]} { set free 0 }
        }
        if {!$free} continue
        set gap [distance [cluster_point $cluster] $point]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $cluster $gap] }
    }
    if {$best eq ""} { error "eco4: no cluster with free [join $kinds {, }]" }
    return [lindex $best 0]
}

# connections
set changed [dict create]
proc mark {net} { dict set ::changed [$net getName] $net }
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco4: [$inst getName] has no pin $pin" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        mark $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    mark $net
}
proc drive {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco4: could not create net $name" }
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    mark $net
    return $net
}

# shared decode beside the APB registers: a STATUS write and a STATUS read as they execute
set write_not [nearest_candidate access_reg_write inverted [driver_point [find_net _10938_]]]
set address_not [nearest_candidate status_address inverted [driver_point $write_not]]
set execute_not [nearest_candidate execute inverted [driver_point $address_not]]
set core_write [[[find_inst {u_apb_if.core_write$_DFFE_PP_}] findITerm Q] getNet]
set decode [free_cluster [driver_point $address_not] {nor2 nor4}]
set gate [take $decode nor2]
hook $gate A $write_not
hook $gate B $address_not
set status_write [drive $gate Y eco4_status_write]
set gate [take $decode nor4]
hook $gate A $execute_not
hook $gate B $core_write
hook $gate C $address_not
set status_read [drive $gate Y eco4_status_read]
puts "eco4: STATUS decode in cluster $decode"

set leaves [lmap name $free_clock_leaves { find_net $name }]
# core reset: the nets that the core reset's buffer tree gives to the registers around the APB
proc reset_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set core_reset_root [reset_root [[[find_inst {u_beam_regs.commit_pending$_DFFE_PN0P_}] findITerm RESET_B] getNet]]
set reset_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_(beam_regs|apb_if\.core_rdata|out_stage)} [$inst getName]]} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] in $reset_nets} continue
    if {[reset_root [$pin getNet]] eq $core_reset_root} { lappend reset_nets [$pin getNet] }
}
puts "eco4: [llength $reset_nets] nets of the core reset from [$core_reset_root getName]"
proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        if {[loads $net] >= $::max_fanout} continue
        set gap [distance [driver_point $net] $point]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
    if {$best eq ""} { error "eco4: every net of [lmap net $nets {$net getName}] is at its fanout limit" }
    return [lindex $best 0]
}

# E8's valid for the four flags, through a spare buffer beside its register, whose output already
# runs to the east edge
set valid_register [find_inst {u_out_stage.valid\[7\]$_DFF_PN0_}]
set valid_cluster [free_cluster [centre $valid_register] {buf}]
set buffer [take $valid_cluster buf]
hook $buffer A [[$valid_register findITerm Q] getNet]
set valid [drive $buffer X eco4_valid]
lappend used_clusters $valid_cluster

set plan [open $out/spares_used.txt w]
puts $plan "# spares used by release 1.4, written by eco/release_1_4.tcl: instance, cell, pins and nets"
set used_clusters [list $decode]
set linked {}
for {set lane 0} {$lane < 4} {incr lane} {
    # clip term beside the rotator, and the cluster's buffer to drive it away
    set high_real [nearest_candidate real_high_$lane inverted [driver_point [find_net eco1_lane${lane}_real_minimum]]]
    set high_imag [nearest_candidate imag_high_$lane inverted [driver_point $high_real]]
    set here [driver_point $high_real]
    set near [free_cluster $here {mux2 inv and4 nor2 and2 nand2 buf}]
    lappend used_clusters $near
    set low_real [take $near mux2]
    hook $low_real A0 [find_net eco1_lane${lane}_real_minimum]
    hook $low_real S [find_net "g_lane\[$lane\].u_rotator.rotated\[0\]"]
    set low_real_net [drive $low_real X eco4_lane${lane}_low_real]
    # the imaginary part in the same cluster, as minimum & !rotated[12], where a second cluster's mux
    # would take that cluster out of the reach
    set gate [take $near inv]
    hook $gate A [find_net "g_lane\[$lane\].u_rotator.rotated\[12\]"]
    set rotated_not [drive $gate Y eco4_lane${lane}_rotated_12_not]
    set low_imag [take $near and4]
    hook $low_imag A [find_net eco1_lane${lane}_imag_minimum]
    hook $low_imag B $rotated_not
    hook $low_imag C $rotated_not
    hook $low_imag D $rotated_not
    set low_imag_net [drive $low_imag X eco4_lane${lane}_low_imag]
    set gate [take $near nor2]
    hook $gate A $low_real_net
    hook $gate B $low_imag_net
    set neither_low [drive $gate Y eco4_lane${lane}_neither_low]
    set gate [take $near and2]
    hook $gate A $high_real
    hook $gate B $high_imag
    set neither_high [drive $gate X eco4_lane${lane}_neither_high]
    set gate [take $near nand2]
    hook $gate A $neither_low
    hook $gate B $neither_high
    set clipped [drive $gate Y eco4_lane${lane}_clipped]
    set buffer [take $near buf]
    hook $buffer A $clipped
    set event [drive $buffer X eco4_lane${lane}_clipped_0]
    dict set lane_near $lane $near
    dict set lane_event $lane $event
}

# Each flag's cluster is one that holds a whole flag and lies beside the free-running clock's leaves.
# The four are given to the lanes so that the runs from the rotators to their flags are short, by the
# least sum of their squares.
set leaf_point [driver_point [lindex $leaves 0]]
set homes {}
foreach cluster [lsort -command {apply {{a b} {
        expr {[distance [cluster_point $a] $::leaf_point] - [distance [cluster_point $b] $::leaf_point]}}}} [dict keys $clusters]] {
    if {$cluster in $used_clusters} continue
    set free 1
    foreach kind {reg and2 inv nor2 or2 and4} {
        if {[dict exists $taken [dict get $clusters $cluster $kind]]} { set free 0 }
    }
    if {$free} { lappend homes $cluster }
    if {[llength $homes] == 8} break
}
proc permutations {items count} {
    if {$count == 0} { return [list {}] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item] [expr {$count - 1}]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
set best ""
foreach choice [permutations $homes 4] {
    set longest 0
    set squares 0.0
    for {set lane 0} {$lane < 4} {incr lane} {
        set home [lindex $choice $lane]
        set run [expr {[distance [cluster_point [dict get $lane_near $lane]] [cluster_point $home]] + [distance [cluster_point $home] $leaf_point]}]
        if {$run > $longest} { set longest $run }
        set squares [expr {$squares + double($run) * $run}]
    }
    if {$best eq "" || $squares < [lindex $best 2]} { set best [list $choice $longest $squares] }
}
set lane_home [lindex $best 0]
lappend used_clusters {*}$lane_home
puts [format "eco4: flag clusters %s of %s, longest run %.0f um" [join $lane_home " "] [join $homes " "] [um [lindex $best 1]]]

# The repeaters of one clip term, from the cluster that makes it to its flag's cluster: hops of at most
# the repeater reach, each at least a quarter of it nearer the flag, through clusters with a free
# buffer, or else a free AND or OR gate. Of the paths whose estimated delay lies within
# repeater_delay_allowance of the fastest, the one that leaves the fewest registers beyond the spares'
# reach (the sum of each cluster's cost as the lane starts), then the fastest. A hop's delay is
# estimated from its driver and its wire (repeater_delay: intrinsic ns and ns/pF; repeater_wire_cap).
proc hop_delay {kind length} {
    lassign [dict get $::repeater_delay [expr {$kind eq "buf" ? "buf" : "gate"}]] intrinsic slope
    return [expr {$intrinsic + $slope * ($::repeater_wire_cap * [um $length] + $::repeater_pin_cap)}]
}
proc repeater_path {start goal skip} {
    set reach [dbu $::repeater_reach]
    set nodes {}
    dict for {cluster members} $::clusters {
        if {$cluster in $skip} continue
        foreach kind {buf and2 or2} {
            if {![dict exists $::taken [dict get $members $kind]]} {
                set point [cluster_point $cluster]
                lappend nodes [list $cluster $kind $point [distance $point $goal] [damage $cluster]]
                break
            }
        }
    }
    # labels {damage delay path} at the start and at each node, taken in order of falling distance
    set labels [dict create start [list [list 0 0.0 {}]]]
    set order [concat [list [list start buf $start [distance $start $goal] 0]] [lsort -integer -decreasing -index 3 $nodes]]
    set finished {}
    foreach node $order {
        lassign $node name kind point left
        if {![dict exists $labels $name]} continue
        if {$left <= $reach} {
            foreach label [dict get $labels $name] {
                lassign $label cost delay path
                lappend finished [list $cost [expr {$delay + [hop_delay $kind $left]}] $path]
            }
            continue
        }
        foreach next $order {
            lassign $next next_name next_kind next_point next_left next_cost
            if {$next_name eq "start" || $next_left > $left - $reach / 4} continue
            set hop [distance $point $next_point]
            if {$hop > $reach} continue
            foreach label [dict get $labels $name] {
                lassign $label cost delay path
                set candidate [list [expr {$cost + $next_cost}] [expr {$delay + [hop_delay $kind $hop]}] \
                    [concat $path [list $next_name $next_kind]]]
                # keep the labels that no other beats on both cost and delay
                set kept {}
                set beaten 0
                foreach other [expr {[dict exists $labels $next_name] ? [dict get $labels $next_name] : {}}] {
                    if {[lindex $other 0] <= [lindex $candidate 0] && [lindex $other 1] <= [lindex $candidate 1]} { set beaten 1; break }
                    if {!([lindex $candidate 0] <= [lindex $other 0] && [lindex $candidate 1] <= [lindex $other 1])} { lappend kept $other }
                }
                if {!$beaten} { dict set labels $next_name [concat $kept [list $candidate]] }
            }
        }
    }
    if {![llength $finished]} { error "eco4: no spare repeaters within $::repeater_reach um reach the flag" }
    set fastest [lindex [lsort -real -index 1 $finished] 0 1]
    set best ""
    foreach label $finished {
        if {[lindex $label 1] > $fastest + $::repeater_delay_allowance} continue
        if {$best eq "" || [lindex $label 0] < [lindex $best 0] || ([lindex $label 0] == [lindex $best 0] && [lindex $label 1] < [lindex $best 1])} {
            set best $label
        }
    }
    puts [format "eco4: repeaters with an estimated %.2f ns, the fastest %.2f ns, cost %d" [lindex $best 1] $fastest [lindex $best 0]]
    return [lindex $best 2]
}

# Lanes 3 and 2 come in along the APB registers' row, where lanes 0 and 1 would otherwise take the
# spare buffers first, so they are wired first.
foreach lane {3 2 1 0} {
    set near [dict get $lane_near $lane]
    set event [dict get $lane_event $lane]
    set home [lindex $lane_home $lane]

    # flag register beside the free-running clock and the read data register
    set read_register [find_inst "u_apb_if.core_rdata\\\[[expr {12 + $lane}]\\\]\$_DFFE_PN0P_"]
    # the leaf with the fewest loads, to keep the leaves' skew apart as little as possible
    set leaf [lindex [lsort -command {apply {{a b} {expr {[loads $a] - [loads $b]}}}} $leaves] 0]

    # repeaters where the clip term runs far: a spare buffer, or a spare AND or OR gate with its inputs
    # joined (repeater_path)
    set step 0
    set hops {}
    foreach {cluster kind} [repeater_path [cluster_point $near] [cluster_point $home] $lane_home] {
        set repeater [take $cluster $kind]
        hook $repeater A $event
        if {$kind ne "buf"} { hook $repeater B $event }
        set event [drive $repeater X eco4_lane${lane}_clipped_[incr step]]
        lappend hops "$cluster $kind"
    }
    puts "eco4: lane $lane repeaters [join $hops {, }]"

    set flag [take $home reg]
    set flag_net [drive $flag Q eco4_lane${lane}_saturated]
    set gate [take $home and2]
    hook $gate A $status_write
    hook $gate B [[[find_inst "u_apb_if.core_wdata\\\[[expr {12 + $lane}]\\\]\$_DFFE_PP_"] findITerm Q] getNet]
    set clear [drive $gate X eco4_lane${lane}_clear]
    set gate [take $home inv]
    hook $gate A $flag_net
    set flag_not [drive $gate Y eco4_lane${lane}_saturated_not]
    set gate [take $home nor2]
    hook $gate A $flag_not
    hook $gate B $clear
    set kept [drive $gate Y eco4_lane${lane}_kept]
    set gate [take $home and4]
    hook $gate A $event
    hook $gate B $valid
    hook $gate C $event
    hook $gate D $valid
    set leaving [drive $gate X eco4_lane${lane}_clipped_out]
    set gate [take $home or2]
    hook $gate A $leaving
    hook $gate B $kept
    hook $flag D [drive $gate X eco4_lane${lane}_next]
    hook $flag CLK $leaf
    hook $flag RESET_B [nearest_net $reset_nets [centre $flag]]

    # scan: the flag joins its leaf's chain after a register on the same leaf, so that shift hold
    # sees no skew
    set link ""
    foreach iterm [$leaf getITerms] {
        set before [$iterm getInst]
        if {[$before findITerm SCD] eq "NULL" || [dict exists $taken [$before getName]] || [$before getName] in $linked} continue
        foreach load [[[$before findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $before} { set link [list $before $load] }
        }
        if {$link ne ""} break
    }
    if {$link eq ""} { error "eco4: no chain link among the registers of [$leaf getName]" }
    lassign $link before after
    lappend linked [$before getName]
    hook [$after getInst] SCD $flag_net
    hook $flag SCD [[$before findITerm Q] getNet]
    hook $flag SCE [[$before findITerm SCE] getNet]
    puts "eco4: lane $lane scan [$before getName] -> [$flag getName] -> [[$after getInst] getName]"

    # STATUS read: the flag takes the read data register's D pin while a STATUS read executes, when
    # the old D net is 0
    set read_cluster [free_cluster [centre $read_register] {mux2}]
    set mux [take $read_cluster mux2]
    set data_pin [$read_register findITerm D]
    set old_data [$data_pin getNet]
    hook $mux A0 $old_data
    hook $mux A1 $flag_net
    hook $mux S $status_read
    hook $read_register D [drive $mux X eco4_lane${lane}_read]
    puts "eco4: lane $lane flag [$flag getName] on [$leaf getName], read through [$mux getName]"
}
foreach name [lsort [dict keys $taken]] {
    set inst [find_inst $name]
    set pins [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        string cat [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }]
    puts $plan "$name [[$inst getMaster] getName] [join $pins ,]"
}
close $plan

# the three SRAM input nets over the stricter antenna ratio are routed again, and so are the held nets
# that an earlier round's router could not keep clear of
foreach name $antenna_nets { mark [find_net $name] }
set file [open $::env(ECO4_FREE)]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} { mark [find_net $name] }
}
close $file

# A tie net whose every input moved to the fix keeps its tie cell's output and no wire.
set emptied 0
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] < 2} { incr emptied }
}
puts "eco4: $emptied tie nets left with their tie cell alone"
set file [open $out/changed_nets.txt w]
puts $file "# nets that release 1.4 routes, written by eco/release_1_4.tcl"
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file
puts "eco4: [dict size $changed] nets to route, [dict size $taken] spares used in [dict size $broken] clusters, [beyond_reach] of [llength $register_covers] registers left beyond the reach of a complete cluster"
write_db $out/patched.odb
write_def $out/patched.def
