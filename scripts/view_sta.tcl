# Hand-off views timed in OpenSTA at one corner and held to the sign-off's slack
package require json
source $::env(FLOW_CONFIG)
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set sdc_dir [expr {[info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : $views}]
set report [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "build/signoff/full/report.json"}]
set tolerance 0.001
sta::set_thread_count $threads

# The sign-off's corners are named after the standard-cell Liberty that it reads.
set libraries [expr {$corner eq "typical" ? $typical_liberty : $liberty($corner)}]
if {![regexp {_((slow|typ|fast)_\w+)\.lib$} [lindex $libraries 0] -> signoff_corner]} {
    error "view-sta: no corner name in [lindex $libraries 0]"
}

# views
foreach library $libraries { read_liberty $library }
read_verilog $views/$design.v
link_design $design
set spef $views/${design}_$corner.spef

set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

# The timer's own line for the worst slack, printed and read back
proc worst_slack {side} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 6
    set line [string trim [sta::redirect_string_end]]
    puts $line
    if {![regexp "^worst slack $side (-?\\d+\\.\\d+)$" $line -> slack]} { return "" }
    return $slack
}

set failures 0
foreach mode {func shift} {
    # Each mode gets a fresh timer. A mode read with read_sdc -mode loses its input port loads in this
    # OpenSTA (core_rst_n timed with 3.6 fF instead of 18.6 fF in shift), so named modes are not used.
    sta::clear_sta
    set sdc $sdc_dir/${design}_${mode}_$corner.sdc

    # Every line that the timer prints while it reads the SDC fails the check, a warning or an error
    # by its own words and anything else as unparsed.
    sta::redirect_string_begin
    set failed [catch { read_sdc $sdc } message]
    set text [sta::redirect_string_end]
    if {$failed} { append text \n $message }
    set count 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        set kind unparsed
        regexp {^(Warning|Error)\M} $line -> kind
        puts "view-sta: $mode [string tolower $kind] reading $sdc: $line"
        incr count
    }
    puts "view-sta: $mode read $sdc, $count message lines"
    incr failures $count
    read_spef $spef
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    report_checks -path_delay min_max -group_path_count 1 -format end -digits 4
    foreach {side check} {max setup min hold} {
        set key ${check}_slack_${mode}_${signoff_corner}_ns
        set view [worst_slack $side]
        if {$view eq "" || ![dict exists $figures $key]} {
            puts "view-sta: FAIL $mode $signoff_corner $check: [expr {$view eq "" ? "no worst slack" : "no $key in $report"}]"
            incr failures
            continue
        }
        set signoff [dict get $figures $key]
        set difference [expr {$view - $signoff}]
        set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
        puts [format "view-sta: %-4s %-5s %-16s %-5s view %9.4f sign-off %9.4f ns, difference %+.3f ps" \
            $verdict $mode $signoff_corner $check $view $signoff [expr {$difference * 1000}]]
        if {$verdict eq "FAIL"} { incr failures }
    }
}

if {$failures} {
    puts "view-sta: FAIL at $corner, $failures failures"
    exit 1
}
puts "view-sta: PASS at $corner, within [expr {$tolerance * 1000}] ps of the sign-off"
