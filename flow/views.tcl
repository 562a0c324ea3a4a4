# Hand-off views of one corner: Liberty model, SPEF and standalone SDCs, and with the typical corner
# also the LEF abstract, netlist, pin order and scan chains
source $::env(FLOW_CONFIG)
set corner $::env(VIEW_CORNER)
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/final/final.odb"}]
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/views"}]
file mkdir $out
set_thread_count $threads

# Only this corner is loaded, since with several the fast model takes the slow clock-to-output.
set view_liberty(slow) $liberty(slow)
set view_liberty(fast) $liberty(fast)
set view_liberty(typical) $typical_liberty
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
define_corners $corner
foreach lib $view_liberty($corner) { read_liberty $lib }
read_db $database

# The model is written from the functional constraints without a driving cell on the clock ports,
# which would otherwise count into every arc.
set sdc [open $func_sdc]
set text [read $sdc]
close $sdc
set count [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} { error "views: no driving cell line in $func_sdc" }
# The copy is read from a temporary file and is no hand-off view, since it still takes its port
# delays from the arrival helper.
set sdc [file tempfile view_sdc ${design}_model.sdc]
puts $sdc "# Written by flow/views.tcl from $func_sdc, with no driving cell on the clock ports"
puts -nonewline $sdc $text
close $sdc
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# Parasitics are extracted with the platform's single rule set. As in the sign-off extraction, only
# the capacitance is scaled toward the corner, by 12%.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rcx_rules
set scale(slow) 1.12
set scale(typical) 1.0
set scale(fast) 0.88
adjust_rc -res_factor 1.0 -cc_factor $scale($corner) -gndc_factor $scale($corner)
set spef $out/${design}_$corner.spef
write_spef $spef

# Extraction fills the database but does not annotate the timer. Without this read the model is timed
# with pin loads alone, and its clock-to-output arcs come out up to 1.6 ns early at slow.
read_spef $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# standalone constraints
# Shift goes first, so that the rest of the session keeps the functional constraints.
source flow/view_sdc.tcl
foreach mode {shift func} {
    write_view_sdc [set ${mode}_sdc] $spef $out/${design}_${mode}_$corner.sdc $corner
}

if {$corner ne "typical"} { exit }

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v

# Pin order: every pin's edge and its place along that edge, west and east from south to north,
# north from west to east.
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] $layer]
}
set file [open $out/${design}_pins.txt w]
puts $file "# Written by flow/views.tcl from the final database: edge, order, pin, layer, offset in um"
foreach edge {west north east south} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer
        puts $file [format "%-5s %4d %-24s %-9s %9.3f" $edge $order $name $layer [ord::dbu_to_microns $along]]
        incr order
    }
}
close $file

# Scan chains for the chip's test integration: each chain's length, ports, clock and first and last
# flop, traced in the final database. Chains shift with scan_en and test_mode high (shift constraints).
source flow/scan_trace.tcl
set file [open $out/${design}_scan.txt w]
puts $file "# Written by flow/views.tcl from the final database; shift with scan_en = 1 and test_mode = 1"
puts $file "# chain length scan_in scan_out clock inverting first_flop last_flop"
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lassign [scan_trace_chain $block $index] members inversions ending
    if {$ending ne ""} { error "views: scan chain $index $ending" }
    set clocks {}
    foreach inst $members {
        foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] { dict set clocks [get_name $clock] 1 }
    }
    if {[dict size $clocks] != 1} { error "views: scan chain $index has clocks [dict keys $clocks]" }
    puts $file [format "%d %d scan_in\[%d\] scan_out\[%d\] %s %s %s %s" $index [llength $members] $index $index \
        [dict keys $clocks] [expr {$inversions % 2 ? "yes" : "no"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $file
if {$index == 0} { error "views: no scan chain" }
