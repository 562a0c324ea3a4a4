# Scan chains stitched by location, one clock per chain
# Needs the functional SDC, so that every flop's clock is known.

proc stitch_scan_chains {chains pclk_chain band} {
    set block [ord::get_db_block]
    set flops {}
    foreach clock {clk_core pclk} {
        set members($clock) {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SCD] eq "NULL"} continue
            lappend members($clock) $inst
        }
    }

    # pclk takes one chain and clk_core the rest
    set groups [list pclk [list $pclk_chain]]
    set core_chains {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {$chain != $pclk_chain} { lappend core_chains $chain }
    }
    lappend groups clk_core $core_chains

    foreach {clock indices} $groups {
        # serpentine order in horizontal bands
        set keyed {}
        foreach inst $members($clock) {
            lassign [$inst getLocation] x y
            set row [expr {int([ord::dbu_to_microns $y] / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

        set count [llength $indices]
        set total [llength $ordered]
        if {$total < $count} { error "scan: $total $clock flops for $count chains" }
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            stitch_chain [lindex $indices $part] [lrange $ordered $first $last]
        }
    }
}

proc stitch_chain {index members} {
    set block [ord::get_db_block]

    # A chain must not end on a synchronizer's first stage, so such flops move to the front.
    set moved 0
    while {[string match *stage1* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        if {[incr moved] == [llength $members]} { error "scan: chain $index holds only first stages" }
    }

    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $input
    foreach flop $members {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The RTL holds scan_out low through a tie cell, usually behind a buffer. The buffer is kept and
    # driven from the last flop, and a tie cell left without loads is removed.
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver NULL
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$driver findITerm X] connect $output
        $driver setLocation {*}[[lindex $members end] getLocation]
        $driver setPlacementStatus PLACED
    } elseif {[$driver findITerm A] eq "NULL"} {
        error "scan: scan_out\[$index\] is driven by [$driver getName], not a buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts "scan: chain $index, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
