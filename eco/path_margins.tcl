# Setup margins by path class at one corner, for the spare cells' reach (doc/floorplan.rst, section
# Spare cells): the worst slack of the paths from the SRAM read data, into the east output registers,
# and of all paths. MARGIN_DB, MARGIN_SPEF and MARGIN_CORNER name the database, its SPEF and the corner.
source $::env(FLOW_CONFIG)
set corner [expr {[info exists ::env(MARGIN_CORNER)] ? $::env(MARGIN_CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
define_corners $corner
foreach lib $liberty($corner) { read_liberty $lib }
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc

proc worst {label paths} {
    set path [lindex $paths 0]
    if {$path eq ""} { error "margins: no path for $label" }
    puts [format "margins: %-34s %7.3f ns at %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set srams [get_cells -hierarchical -filter "ref_name == $buffer_sram || ref_name == $trim_sram"]
worst "SRAM read data to registers" [find_timing_paths -from $srams -path_delay max -sort_by_slack]
set registers {}
foreach port [get_ports m_axis_tdata*] {
    foreach pin [get_pins -of_objects [get_fanin -to $port -startpoints_only -only_cells] -filter "direction == input && name == D"] {
        lappend registers $pin
    }
}
worst "east output registers ([llength $registers] D pins)" [find_timing_paths -to $registers -path_delay max -sort_by_slack]
worst "all paths" [find_timing_paths -path_delay max -sort_by_slack]
