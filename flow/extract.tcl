# Parasitics of a routed database for one corner, and its timing on them
source $::env(FLOW_CONFIG)
set corner $::env(EXTRACT_CORNER)
set db_file [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/route/route.odb"}]
set out [expr {[info exists ::env(EXTRACT_OUT)] ? $::env(EXTRACT_OUT) : "$build_dir/extract"}]
file mkdir $out
set_thread_count $threads

# Only this corner is loaded, as in the sign-off, where each corner is timed in its own session.
set corner_liberty(slow) $liberty(slow)
set corner_liberty(fast) $liberty(fast)
set corner_liberty(typical) $typical_liberty
foreach lib $corner_liberty($corner) { read_liberty $lib }
read_db $db_file

# The routing stage sources the platform's setRC.tcl, which stores 2 ohm vias in the database
# (0.4 and 0.22 ohm on TopVia1 and TopVia2). The extraction takes each cut layer's resistance
# from the technology LEF instead, as the sign-off does.
set tech [ord::get_db_tech]
set lef [open $tech_lef]
set layer ""
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer eq "" || ![regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} continue
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} { $tech_layer setResistance $ohms }
}
close $lef
foreach name {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts "extract: $name [[$tech findLayer $name] getResistance] ohm"
}

# extraction
# The kit's rules are nominal. Capacitance is scaled by 12% toward the slow and fast corners, which
# is the spread of the kit's other rule sets, and resistance is left nominal, as the sign-off does.
set cap_scale(slow) 1.12
set cap_scale(typical) 1.0
set cap_scale(fast) 0.88
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor 1.0 -cc_factor $cap_scale($corner) -gndc_factor $cap_scale($corner)
write_spef $out/$corner.spef
read_spef $out/$corner.spef

# timing
set ::clock_tree_built 1
read_sdc $func_sdc
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $out/${corner}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $out/${corner}_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${corner}_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/${corner}_hold.rpt

# summary
proc file_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}
set report $out/$corner.rpt
file delete $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
set file [open $report a]
foreach side {setup hold} {
    puts $file "$side failing endpoints [regexp -all {\(VIOLATED\)} [file_text $out/${corner}_${side}_endpoints.rpt]]"
}
# Each check lists its worst pin first and then every violator, so pins are counted once.
set check ""
foreach line [split [file_text $out/${corner}_electrical.rpt] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} { set pins($check) {} }
    if {$check ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $pins($check)} {
        lappend pins($check) $pin
    }
}
foreach check {slew capacitance fanout} {
    puts $file "max $check violators [expr {[info exists pins($check)] ? [llength $pins($check)] : 0}]"
}
close $file
puts [file_text $report]
