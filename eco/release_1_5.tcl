# Release 1.5 on release 1.4's final database: the APB read data and error registers lose their reset,
# by connections alone. Each register's RESET_B leaves the core reset's buffer tree and joins the
# nearest tie-high net of a register that has no reset, within Liberty's fanout limit. No cell is
# added, removed, moved or resized, and no spare is used. The stage writes the patched database with
# the changed nets unrouted and the list of changed nets.
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $::env(ECO5_OUT)
file mkdir $out

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

read_db $start_db
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc loads {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

# the registers, each on the core reset
set registers {}
foreach pattern $read_data_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend registers $inst }
    }
}
if {[llength $registers] != $read_data_register_count} {
    error "eco5: [llength $registers] registers match $read_data_registers, not $read_data_register_count"
}
proc reset_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set core_reset_root [reset_root [[[$block findInst {u_beam_regs.commit_pending$_DFFE_PN0P_}] findITerm RESET_B] getNet]]
foreach inst $registers {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [reset_root $net] ne $core_reset_root} {
        error "eco5: [$inst getName] is not on the core reset from [$core_reset_root getName]"
    }
}
puts "eco5: [llength $registers] registers on the core reset from [$core_reset_root getName]"

# Tie-high nets of the design's own registers. The spares' tie nets stay with their clusters, so that
# the fix takes no cluster out of the spares' reach.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_high 0] || [string match "${spare_prefix}_*" [$inst getName]]} continue
    set net [[$inst findITerm [lindex $tie_high 1]] getNet]
    if {$net ne "NULL"} { lappend tie_nets $net }
}
puts "eco5: [llength $tie_nets] tie-high nets outside the spares"

# connections
set changed [dict create]
proc mark {net} { dict set ::changed [$net getName] $net }
set longest 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $registers] {
    set point [centre $inst]
    set best ""
    foreach net $tie_nets {
        if {[loads $net] >= $max_fanout} continue
        set gap [distance [centre [[$net getFirstOutput] getInst]] $point]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
    if {$best eq ""} { error "eco5: no tie-high net with a free load" }
    lassign $best tie gap
    if {$gap > $longest} { set longest $gap }
    set iterm [$inst findITerm RESET_B]
    set old [$iterm getNet]
    foreach net [list $old $tie] { $net setDoNotTouch 0; mark $net }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    puts [format "eco5: %s RESET_B from %s to %s, %.1f um" [$inst getName] [$old getName] [$tie getName] [um $gap]]
}

# held nets that an earlier round's router could not keep clear of are routed again
set file [open $::env(ECO5_FREE)]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco5: no net $name" }
    mark $net
}
close $file

# A reset net that the fix leaves without a load keeps its buffer's output and no wire.
set emptied 0
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[loads $net] == 0} {
        incr emptied
        puts "eco5: $name has no load left"
    }
}
set file [open $out/changed_nets.txt w]
puts $file "# nets that release 1.5 routes, written by eco/release_1_5.tcl"
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file
puts [format "eco5: %d nets to route, %d left without a load, farthest tie %.1f um" [dict size $changed] $emptied [um $longest]]
write_db $out/patched.odb
write_def $out/patched.def
