# Scan chain lengths traced in a database, its netlist, and two broken copies of it
set db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/kestrel_dbf/final/final.odb"}]
set out [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "build/checks/kestrel_dbf/scan"}]
set chain_count 8
file mkdir $out

if {![file exists $db]} {
    puts "scan-shift: FAIL, no database $db"
    exit 1
}
read_db $db
set block [ord::get_db_block]

# netlist as placed
write_verilog $out/netlist.v

# chain tracing
source flow/scan_trace.tcl

# Spare registers (SCAN_SPARES, a name pattern) stand outside the chains until a fix uses one, so they
# are counted apart and must be on no chain. A spare whose D pin a fix has taken off its tie is a scan
# flop like any other.
set spare_pattern [expr {[info exists ::env(SCAN_SPARES)] ? $::env(SCAN_SPARES) : ""}]
set scan_flops 0
set spare_flops {}
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]] && [tied [$inst findITerm D]]} {
        lappend spare_flops $inst
    } else {
        incr scan_flops
    }
}

set failures 0
set on_chains 0
set chains [open $out/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        puts "scan-shift: FAIL, no port scan_in\[$index\]"
        incr failures
        continue
    }
    lassign [scan_trace_chain $block $index] members inversions ending
    if {$ending ne ""} {
        puts "scan-shift: FAIL, chain $index $ending"
        incr failures
        continue
    }
    set length [llength $members]
    incr on_chains $length
    puts [format "scan-shift: chain %d, %d flops, %d inversions, %s to %s" $index $length $inversions \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $chains "$index $length [expr {$inversions % 2}]"
    set chain_members($index) $members
}
close $chains
puts "scan-shift: $on_chains of $scan_flops scan flops on chains"
if {$spare_pattern ne ""} {
    set chained 0
    foreach index [array names chain_members] {
        foreach member $chain_members($index) { if {$member in $spare_flops} { incr chained } }
    }
    puts "scan-shift: [llength $spare_flops] spare scan flops ($spare_pattern) outside the chains, $chained of them on a chain"
    if {$chained} {
        puts "scan-shift: FAIL, $chained spare flops on a chain"
        incr failures
    }
}
if {$on_chains != $scan_flops} {
    puts "scan-shift: FAIL, [expr {$scan_flops - $on_chains}] scan flops on no chain"
    incr failures
}
if {$failures} { exit 1 }

# broken copies
# The simulation must fail on these. The first swaps the scan inputs of a flop in chain 1 and one in
# chain 2, which changes both lengths, and the second cuts chain 3 by holding one scan input at scan_en.
set first [lindex $chain_members(1) 100]
set second [lindex $chain_members(2) 200]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
write_verilog $out/swapped.v
[$first findITerm SCD] connect $first_net
[$second findITerm SCD] connect $second_net

[[lindex $chain_members(3) 150] findITerm SCD] connect [$block findNet scan_en]
write_verilog $out/cut.v
puts "scan-shift: netlists written to $out"
