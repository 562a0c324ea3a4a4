# Scan chain tracing in a database, shared by the hand-off views and the scan shift check
# A scan path may pass through port, repair and hold buffers, and an inverter flips the data, so the
# trace follows every single-input cell and counts the inversions.
proc scan_is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Every scan input or output reached from a net through repeaters, as {kind object inversions}
proc scan_loads {net inversions} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {[scan_is_repeater $inst]} {
            set flip [string match *_inv_* [[$inst getMaster] getName]]
            lappend found {*}[scan_loads [scan_output_net $inst] [expr {$inversions + $flip}]]
        }
    }
    return $found
}

# Chain index from scan_in[index]: {members inversions ending}, where ending is empty for a chain that
# reaches scan_out[index] and says otherwise what stopped the trace.
proc scan_trace_chain {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { return [list {} 0 "has no port scan_in\[$index\]"] }
    set net [$port getNet]
    set inversions 0
    set members {}
    set visited [dict create]
    while {1} {
        set loads [scan_loads $net $inversions]
        if {[llength $loads] != 1} {
            return [list $members $inversions "[llength $loads] scan loads after [llength $members] flops"]
        }
        lassign [lindex $loads 0] kind object inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                return [list $members $inversions "reaches [$object getName]"]
            }
            if {[llength $members] == 0} { return [list $members $inversions "has no flop"] }
            return [list $members $inversions ""]
        }
        if {[dict exists $visited $object]} {
            return [list $members $inversions "loops at [$object getName]"]
        }
        dict set visited $object 1
        lappend members $object
        set net [[$object findITerm Q] getNet]
    }
}
