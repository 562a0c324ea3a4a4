# Standalone constraints for the hand-off, one file per mode at the session's corner

namespace eval view_sdc::real {}

namespace eval view_sdc {
    variable wrapped {}
    foreach command {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_gating_check set_clock_sense set_sense
        set_case_analysis set_logic_zero set_logic_one set_disable_timing
        set_driving_cell set_drive set_input_transition set_load set_fanout_load
        set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_operating_conditions
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
        group_path set_data_check set_max_time_borrow set_min_pulse_width set_ideal_network set_units
    } {
        if {[info commands ::$command] ne ""} { lappend wrapped $command }
    }
    variable records {}
    variable depth 0

    # Each constraint command is recorded with its arguments as evaluated, then passed on. Calls made
    # from inside another constraint command are not recorded.
    proc record {command args} {
        variable depth
        variable records
        if {$depth == 0} { lappend records [list $command $args] }
        incr depth
        try {
            uplevel 1 [list ::view_sdc::real::$command {*}$args]
        } finally {
            incr depth -1
        }
    }

    proc wrap {} {
        variable wrapped
        foreach command $wrapped {
            rename ::$command ::view_sdc::real::$command
            interp alias {} ::$command {} ::view_sdc::record $command
        }
    }

    proc unwrap {} {
        variable wrapped
        foreach command $wrapped {
            interp alias {} ::$command {}
            rename ::view_sdc::real::$command ::$command
        }
    }

    # A list of timer objects as a get_* command. A bus whose bits are all listed is written as NAME[*].
    proc objects {word} {
        set kinds {}
        foreach object $word {
            regexp {_p_(\w+)$} $object -> kind
            dict lappend kinds $kind [get_property $object full_name]
        }
        set queries {}
        dict for {kind list} $kinds {
            set list [lsort -unique -dictionary $list]
            if {$kind eq "Port"} {
                set buses {}
                foreach name $list {
                    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr buses $bus }
                }
                dict for {bus count} $buses {
                    if {[llength [get_ports -quiet "$bus\[*\]"]] != $count} continue
                    set list [lsearch -all -inline -not -glob $list "$bus\\\[*\\\]"]
                    lappend list "$bus\[*\]"
                }
                set list [lsort -dictionary $list]
            }
            set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
                LibertyCell get_lib_cells LibertyPort get_lib_pins} $kind]
            lappend queries "\[$query [names $list]\]"
        }
        if {[llength $queries] == 1} { return [lindex $queries 0] }
        return "\[list [join $queries]\]"
    }

    # Names in braces where Tcl allows it, so that a bus bit needs no braces of its own
    proc names {list} {
        if {[llength $list] == 1 && [regexp {^[\w.]+$} [lindex $list 0]]} { return [lindex $list 0] }
        if {[llength [lsearch -all -not -regexp $list {^[\w.\[\]*/$]+$}]] == 0} { return "{[join $list]}" }
        return [list $list]
    }

    # Long commands go on continuation lines, which Tcl reads as one space, in braces too.
    proc fold {text} {
        if {[string index $text 0] eq "#" || [string length $text] <= 110} { return $text }
        set folded ""
        set width 0
        foreach word [split $text " "] {
            if {$width > 0 && $width + [string length $word] > 105} {
                append folded " \\\n   "
                set width 3
            }
            append folded " " $word
            incr width [expr {[string length $word] + 1}]
        }
        return [string range $folded 1 end]
    }

    proc is_objects {word} {
        expr {[llength $word] > 0 && [llength [lsearch -all -not -regexp $word {^_[0-9a-f]+_p_\w+$}]] == 0}
    }

    proc line {command arguments} {
        set words [list $command]
        foreach word $arguments {
            if {[is_objects $word]} { lappend words [objects $word] } else { lappend words [list $word] }
        }
        return [join $words]
    }

    # The clock arrival at a reference pin, in ns from the clock's rising edge.
    proc arrival {pin clock side} {
        set clocks [lmap item [get_property $pin clocks] { get_property $item full_name }]
        if {$clocks ne [list $clock]} {
            error "view_sdc: reference pin [get_property $pin full_name] is reached by {$clocks}, not $clock"
        }
        set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
        return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
    }

    # A port delay against a reference pin becomes a plain delay against the clock's edge. The input
    # delay grows by the pin's clock arrival and the output delay shrinks by it, late for -max and
    # early for -min, since the timer takes those arrivals at the pin for the two checks.
    proc port_delay {command arguments} {
        set clock ""
        set reference ""
        set flags {}
        set sides {}
        set positional {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -- $word {
                -clock {
                    set clock [lindex $arguments [incr index]]
                    if {[is_objects $clock]} { set clock [get_property $clock full_name] }
                }
                -reference_pin { set reference [lindex $arguments [incr index]] }
                -max - -min { lappend sides [string range $word 1 end] }
                -clock_fall { error "view_sdc: $command -clock_fall with a reference pin" }
                default {
                    if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                        lappend flags $word
                    } else {
                        lappend positional $word
                    }
                }
            }
        }
        if {$reference eq ""} { return [list [line $command $arguments]] }
        if {[llength $positional] != 2} { error "view_sdc: cannot read $command $arguments" }
        lassign $positional delay ports
        if {![llength $sides]} { set sides {max min} }
        set lines {}
        foreach side $sides {
            set offset [arrival $reference $clock $side]
            set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
            lappend lines [line $command [list -clock $clock {*}$flags -$side [format %.4f $value] $ports]]
        }
        return $lines
    }
}

# Reads one mode's constraints in a fresh timer, with the parasitics read before and after them as
# in the sign-off, and writes them back statement by statement with their comments. Helper commands,
# variables and reference pins are resolved to the numbers the timer holds.
proc write_view_sdc {source spef file corner} {
    sta::clear_sta
    # The arrival helper remembers which ports had a delay with a reference pin and refuses to set them
    # again. clear_sta has removed those delays, so its record goes too.
    if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
    read_spef $spef
    set ::clock_tree_built 1

    set channel [open $source]
    set text [read $channel]
    close $channel
    set items {}
    set statement ""
    set number 0
    view_sdc::wrap
    try {
        foreach text_line [split [string trimright $text \n] \n] {
            incr number
            if {$statement eq "" && [regexp {^\s*(#.*)?$} $text_line]} {
                lappend items [list text [string trim $text_line]]
                continue
            }
            append statement $text_line \n
            if {![info complete $statement] || [string index $text_line end] eq "\\"} continue
            set view_sdc::records {}
            if {[catch { uplevel #0 $statement } message]} { error "$source:$number: $message" }
            set first [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
            if {![llength $view_sdc::records] && $first ni {set source if}} {
                error "view_sdc: $source:$number: $first is not a constraint this writer knows"
            }
            foreach record $view_sdc::records { lappend items [list command {*}$record] }
            set statement ""
        }
    } finally {
        view_sdc::unwrap
    }
    read_spef $spef

    set lines {}
    set offsets {}
    foreach item $items {
        lassign $item kind command arguments
        if {$kind eq "text"} {
            if {$command ne "" || ([llength $lines] && [lindex $lines end] ne "")} { lappend lines $command }
            continue
        }
        if {$command in {set_input_delay set_output_delay}} {
            lappend lines {*}[view_sdc::port_delay $command $arguments]
            set at [lsearch -exact $arguments -reference_pin]
            if {$at >= 0} {
                dict set offsets [lindex $arguments [lsearch -exact $arguments -clock]+1] [lindex $arguments $at+1] 1
            }
        } else {
            lappend lines [view_sdc::line $command $arguments]
        }
    }
    set lines [lmap text_line $lines { view_sdc::fold $text_line }]

    # The source's title line stays second, under the generator's line.
    set header [list "# Generated by flow/view_sdc.tcl from $source on the final layout at the $corner corner"]
    if {[string index [lindex $lines 0] 0] eq "#"} {
        lappend header [lindex $lines 0]
        set lines [lrange $lines 1 end]
    }
    if {[dict size $offsets]} {
        lappend header "# Port delays are plain delays against the clock edge. Each includes the clock arrival at this"
        lappend header "# layout's registers at this corner, late for -max and early for -min (ns):"
        dict for {clock pins} $offsets {
            foreach pin [dict keys $pins] {
                lappend header [format "#   %-10s %.4f  %.4f" $clock \
                    [view_sdc::arrival $pin $clock max] [view_sdc::arrival $pin $clock min]]
            }
        }
    }
    set units [lmap quantity {time capacitance} {
        string cat -$quantity " " [sta::unit_scale_abbreviation $quantity] [sta::unit_suffix $quantity]
    }]
    lappend header "" "set_units [join $units]"
    if {[lsearch -glob $lines "set_timing_derate *"] >= 0} {
        lappend header "set_operating_conditions -analysis_type on_chip_variation"
    }
    if {[lindex $lines 0] ne ""} { lappend header "" }
    set lines [concat $header $lines]
    foreach text_line $lines {
        if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\M|/opt/|::|\$\w} $text_line]} {
            error "view_sdc: $file would keep a line of this machine: $text_line"
        }
    }
    set channel [open $file w]
    puts $channel [join [lrange $lines 0 end-[expr {[lindex $lines end] eq ""}]] \n]
    close $channel
}
