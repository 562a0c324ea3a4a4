# Each mode's constraints on the placed design: no name that matches nothing, no unconstrained endpoint
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
read_db $build_dir/place/place.odb

set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set ${mode}_sdc]}]
tee -variable messages [list read_sdc $sdc]
tee -variable findings { check_setup -verbose }
set problems [regexp -all -line {not found|no valid objects|matches nothing} $messages]
if {$problems || [string trim $findings] ne ""} {
    puts "check_constraints: $mode has $problems unmatched names and these setup findings:"
    puts $findings
    exit 1
}
puts "check_constraints: $mode clean"
