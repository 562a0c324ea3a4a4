# Clock insertion delay and skew on a database with a built tree
set db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/kestrel_dbf/final/final.odb"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_NS)] ? $::env(CLOCK_INSERTION_NS) : 2.7}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_NS)] ? $::env(CLOCK_SKEW_NS) : 0.6}]
set ::env(FLOW_CONFIG) [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
source $::env(FLOW_CONFIG)

if {![file exists $db]} {
    puts "clock-tree: FAIL, no database $db"
    exit 1
}

# one session for each corner and mode
if {![info exists ::env(CLOCK_CORNER)]} {
    set failures 0
    foreach corner {slow typical fast} {
        foreach mode {func shift} {
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} text]} { incr failures }
            foreach line [split $text \n] {
                if {[string match clock-tree:* $line]} { puts $line }
            }
            if {![regexp -line {^clock-tree: (PASS|FAIL)} $text]} {
                puts "clock-tree: FAIL, the $mode $corner session ended without a verdict"
                puts [join [lrange [split $text \n] end-10 end] \n]
                incr failures
            }
        }
    }
    puts "clock-tree: [expr {$failures ? "FAIL" : "PASS"}] on $db"
    exit [expr {$failures != 0}]
}

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
read_db $db

# Liberty of the corner
if {$corner eq "typical"} {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $sram_masters { lappend libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib }
} else {
    set libraries $liberty($corner)
}
foreach library $libraries {
    if {![file exists $library]} {
        puts "clock-tree: FAIL, no Liberty $library"
        exit 1
    }
    read_liberty $library
}

# parasitics
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
    set spef [glob -nocomplain $::env(CLOCK_SPEF_DIR)/*$corner.spef]
    if {[llength $spef] != 1} {
        puts "clock-tree: FAIL, [llength $spef] parasitics files for $corner in $::env(CLOCK_SPEF_DIR)"
        exit 1
    }
    read_spef $spef
    set parasitics $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]

# sinks
# A sink is any Liberty clock pin (flops, clock gates and SRAM clock and BIST clock pins). A clock gate
# is a node of the tree rather than an end of it, so its pin counts for insertion delay and not for skew.
set sinks [get_pins -hierarchical * -filter "is_clock == 1"]
set failures 0

proc fail {message} {
    global failures
    puts "clock-tree: FAIL, $message"
    incr failures
}

# Latest arrival of the pin's rising transition launched by the clock's rising edge, in ns
proc rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

foreach clock {clk_core pclk} {
    # tree present
    set direct [llength [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]] -filter "is_clock == 1"]]
    if {$direct} { fail "$mode $corner $clock port drives $direct sinks directly, so no tree is built" }

    # arrivals
    set count 0
    set gates 0
    set leaf_latest -1e9
    set macro_pins 0
    set latest -1e9
    set earliest 1e9
    set macro_latest -1e9
    set macro_earliest 1e9
    set loads [dict create]
    foreach pin $sinks {
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} continue
        incr count
        if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
        set gate 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} {
            incr gates
            continue
        }
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        if {$arrival > $leaf_latest} { set leaf_latest $arrival }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr macro_pins
            set macro_latest [expr {max($macro_latest, $arrival)}]
            set macro_earliest [expr {min($macro_earliest, $arrival)}]
        }
        dict incr loads [get_full_name [get_nets -of_objects $pin]]
    }
    if {$count == $gates} {
        fail "$mode $corner $clock reaches no register or SRAM"
        continue
    }

    # A net with more clock sinks than a few leaves of 8 shows a branch that has no tree.
    set widest 0
    dict for {net sinks_on_net} $loads {
        if {$sinks_on_net > $widest} { set widest $sinks_on_net; set widest_net $net }
    }
    if {$widest > 32} { fail "$mode $corner $clock net $widest_net drives $widest sinks, so that branch has no tree" }

    # Skew is taken between late arrivals, so that the 5% derate scales every sink alike and does not
    # add the early-late spread to it.
    set skew [expr {$leaf_latest - $earliest}]
    puts [format "clock-tree: %s %s %s, %d sinks (%d clock gates), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
        $mode $corner $clock $count $gates $latest $latest_pin $earliest $earliest_pin $skew]
    if {$macro_pins} {
        puts [format "clock-tree: %s %s %s, %d SRAM clock pins from %.3f to %.3f ns" \
            $mode $corner $clock $macro_pins $macro_earliest $macro_latest]
    }
    if {$clock ne "clk_core"} continue
    if {$corner eq "slow" && $latest > $insertion_limit} {
        fail [format "%s %s clk_core insertion %.3f ns is over %.3f ns" $mode $corner $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s %s clk_core skew %.3f ns is over %.3f ns" $mode $corner $skew $skew_limit]
    }
}

puts "clock-tree: $mode $corner parasitics $parasitics"
puts "clock-tree: [expr {$failures ? "FAIL" : "PASS"}] $mode $corner"
exit [expr {$failures != 0}]
