# Spare cells of a final database: every cluster complete and tied, and every register within the reach
# of a complete cluster (doc/floorplan.rst, section Spare cells)
# SPARE_DB is the database, FLOW_CONFIG the settings with the spare mix and reach. SPARE_DROP names a
# region (glob) whose clusters are left out, which must make the check fail. SPARE_BEYOND, if set, names
# a file that lists every register beyond the reach with its distance, the farthest first.
source $::env(FLOW_CONFIG)
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/final/final.odb"}]
set drop [expr {[info exists ::env(SPARE_DROP)] ? $::env(SPARE_DROP) : ""}]
set beyond_file [expr {[info exists ::env(SPARE_BEYOND)] ? $::env(SPARE_BEYOND) : ""}]
set failures 0
proc fail {message} {
    global failures
    puts "spare-reach: FAIL, $message"
    incr failures
}
if {![file exists $database]} {
    puts "spare-reach: FAIL, no database $database"
    exit 1
}
foreach name {spare_prefix spare_mix spare_reach spare_tie_fanout tie_low tie_high} {
    if {![info exists $name]} {
        puts "spare-reach: FAIL, the settings $::env(FLOW_CONFIG) have no $name"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}

# what a complete cluster holds: each kind of the mix, the gates' low ties, and the register's low and
# high tie
set gate_low_pins 0
foreach {kind master levels} $spare_mix {
    dict set expected $kind $master
    if {$kind ne "reg"} { incr gate_low_pins [expr {[llength $levels] / 2}] }
}
set tie_lows [expr {int(ceil(double($gate_low_pins) / $spare_tie_fanout)) + 1}]
for {set index 0} {$index < $tie_lows} {incr index} { dict set expected tielo$index [lindex $tie_low 0] }
dict set expected tiehi [lindex $tie_high 0]

# clusters, by name
set clusters {}
set registers {}
set spares 0
set dropped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match "${spare_prefix}_*" $name]} {
        if {![regexp "^${spare_prefix}_(.+)_(\\d+)_(\[a-z0-9\]+)\$" $name -> region number kind]} {
            fail "spare $name does not read as ${spare_prefix}_<region>_<cluster>_<kind>"
            continue
        }
        if {$drop ne "" && [string match $drop $region]} {
            incr dropped
            continue
        }
        incr spares
        dict set clusters ${region}_$number $kind $inst
        continue
    }
    # The SRAMs are no registers here: a fix reaches them through the registers on their pins.
    if {[$master isSequential] && ![$master isBlock]} { lappend registers $inst }
}
if {$drop ne ""} { puts "spare-reach: $dropped spares of regions $drop left out, as asked" }
if {![dict size $clusters]} {
    puts "spare-reach: FAIL, no spare cells in $database"
    exit 1
}

# A cluster of which a fix has used a spare is no longer complete. Its used register counts as a
# register of the macro.
proc is_used {inst} {
    global spare_prefix
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![string match "*_tie*" [$inst getName]]} { return 1 }
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "${spare_prefix}_*_tie*" [[$driver getInst] getName]]} { return 1 }
    }
    return 0
}
set used_clusters {}
dict for {cluster members} $clusters {
    set used [lmap inst [dict values $members] { expr {[is_used $inst] ? [$inst getName] : [continue]} }]
    if {![llength $used]} continue
    lappend used_clusters $cluster
    if {[dict exists $members reg] && [is_used [dict get $members reg]]} { lappend registers [dict get $members reg] }
    set clusters [dict remove $clusters $cluster]
}
if {[llength $used_clusters]} {
    puts "spare-reach: [llength $used_clusters] clusters used by a fix and left out: [join [lsort $used_clusters] { }]"
}

# connections
# Each input of a spare is tied, through a tie cell of its own cluster, to its level in the mix; each
# output is open; each spare is dont_touch and on both supplies.
set complete {}
dict for {cluster members} $clusters {
    set missing {}
    dict for {kind master} $expected {
        if {![dict exists $members $kind]} { lappend missing $kind; continue }
        set inst [dict get $members $kind]
        if {[[$inst getMaster] getName] ne $master} { fail "[$inst getName] is [[$inst getMaster] getName], not $master" }
        if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
        if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    }
    dict for {kind inst} $members {
        if {![dict exists $expected $kind]} { fail "[$inst getName] is of no kind of the mix" }
    }
    if {[llength $missing]} {
        fail "cluster $cluster lacks [join $missing {, }]"
        continue
    }
    foreach {kind master levels} $spare_mix {
        set inst [dict get $members $kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            set net [$iterm getNet]
            switch [$mterm getSigType] {
                POWER { if {$net eq "NULL" || [$net getName] ne "VDD"} { fail "[$inst getName]/$pin is not on VDD" }; continue }
                GROUND { if {$net eq "NULL" || [$net getName] ne "VSS"} { fail "[$inst getName]/$pin is not on VSS" }; continue }
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { fail "[$inst getName]/$pin drives [$net getName]" }
                continue
            }
            if {![dict exists $levels $pin]} { fail "[$inst getName]/$pin has no level in the mix"; continue }
            if {$net eq "NULL"} { fail "[$inst getName]/$pin is open"; continue }
            set driver [$net getFirstOutput]
            set tie [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
            set kind_of_tie [expr {[dict get $levels $pin] ? "tiehi" : "tielo*"}]
            set ties [dict filter $members key $kind_of_tie]
            if {$tie eq "" || $tie ni [lmap item [dict values $ties] { $item getName }]} {
                fail "[$inst getName]/$pin is on [$net getName], not on a [expr {[dict get $levels $pin] ? "high" : "low"}] tie of cluster $cluster"
            }
        }
    }
    lappend complete $cluster
}
puts "spare-reach: [expr {[dict size $clusters] + [llength $used_clusters]}] clusters, [llength $complete] complete, $spares spare cells"

# reach
# The distance from a register to a cluster is the Manhattan distance from the register's centre to
# the centre of the cluster's farthest member.
set cluster_points {}
foreach cluster $complete {
    dict set cluster_points $cluster [lmap inst [dict values [dict get $clusters $cluster]] { centre $inst }]
}
set worst 0
set worst_register ""
set beyond 0
set beyond_list {}
set within {}
foreach register $registers {
    lassign [centre $register] x y
    set best 1e9
    set best_cluster ""
    dict for {cluster points} $cluster_points {
        set far 0
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance > $far} { set far $distance }
            if {$far >= $best} break
        }
        if {$far < $best} { set best $far; set best_cluster $cluster }
    }
    if {$best > $worst} { set worst $best; set worst_register [$register getName]; set worst_cluster $best_cluster }
    if {$best > $spare_reach} {
        incr beyond
        lappend beyond_list [list [$register getName] $best $best_cluster]
        if {$beyond <= 10} { fail [format "%s lies %.1f um from the nearest complete cluster (%s), over the reach of %.1f um" [$register getName] $best $best_cluster $spare_reach] }
    }
}
if {$beyond > 10} { fail "[expr {$beyond - 10}] more registers lie beyond the reach" }
if {$beyond_file ne ""} {
    set file [open $beyond_file w]
    puts $file "# Written by scripts/spare_reach.tcl from $database: each register, latch and clock gate"
    puts $file "# beyond the reach of [format %.1f $spare_reach] um, its distance in um to the nearest complete cluster and"
    puts $file "# that cluster, the farthest first; $beyond of [llength $registers]"
    foreach entry [lsort -real -decreasing -index 1 $beyond_list] {
        lassign $entry name distance cluster
        puts $file [format "%s %.1f %s" $name $distance $cluster]
    }
    close $file
    puts "spare-reach: $beyond registers beyond the reach listed in $beyond_file"
}
puts [format "spare-reach: %d registers, the farthest %s at %.1f um from cluster %s, reach %.1f um" \
    [llength $registers] $worst_register $worst $worst_cluster $spare_reach]
if {$failures} {
    puts "spare-reach: FAIL, $failures faults"
    exit 1
}
puts "spare-reach: PASS"
