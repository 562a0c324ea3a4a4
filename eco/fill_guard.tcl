# Nets that release 1.3's fill keeps clear of, and the die's corners. The guarded nets are every net on
# a path with less setup slack at slow than the guard's bound, timed on release 1.2's slow view
# parasitics, and the clock nets where the settings ask for them.
source $::env(FLOW_CONFIG)
set out $build_dir/fill
file mkdir $out

read_db $start_db
set block [ord::get_db_block]

foreach lib $liberty(slow) { read_liberty $lib }
read_spef $start_spef
set ::clock_tree_built 1
read_sdc $func_sdc
lassign $fill_guard_slack near_slack wide_slack
array set tier {}
foreach net [$block getNets] {
    if {$fill_guard_clock && [$net getSigType] eq "CLOCK"} { set tier([$net getName]) near }
}
proc guard {name slack} {
    global tier near_slack
    set level [expr {$slack < $near_slack ? "near" : "wide"}]
    if {![info exists tier($name)] || $level eq "near"} { set tier($name) $level }
}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $wide_slack} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL"} { guard [$db_net getName] $slack }
}
foreach port [get_ports -filter "direction==input"] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack >= $wide_slack} continue
    set db_net [[$block findBTerm [get_full_name $port]] getNet]
    if {[$db_net getSigType] eq "SIGNAL"} { guard [$db_net getName] $slack }
}
set file [open $out/guard_nets.txt w]
set near 0
foreach name [lsort [array names tier]] {
    puts $file "$name $tier($name)"
    if {$tier($name) eq "near"} { incr near }
}
close $file
puts "fill-guard: [array size tier] nets guarded from fill, $near near and the rest wide, below $near_slack and $wide_slack ns of setup slack at slow"

# the port guard's length for eco/fill_guard_ports.py
set file [open $out/port_guard_length.txt w]
puts $file $fill_guard_port_length
close $file

# die corners in um
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set file [open $out/die.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
close $file
