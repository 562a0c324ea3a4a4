# Port timing of the macro's own STA at one corner, in the terms of a Liberty view
set ::env(FLOW_CONFIG) [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
source $::env(FLOW_CONFIG)
set corner $::env(LIBERTY_CORNER)
read_db $::env(LIBERTY_DB)

# Liberty of the corner
if {$corner eq "typical"} {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $sram_masters { lappend libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib }
} else {
    set libraries $liberty($corner)
}
foreach library $libraries { read_liberty $library }

# parasitics
if {[info exists ::env(LIBERTY_SPEF)] && $::env(LIBERTY_SPEF) ne ""} {
    read_spef $::env(LIBERTY_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Clocks are propagated once a tree drives them, which shows as no register on the clock port's own net.
set direct [llength [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]] -filter "is_clock == 1"]]
set ::clock_tree_built [expr {$direct == 0}]

# A view's arcs start at the macro's clock pin, where the chip's own tree arrives, so the clock ports
# are read here without the constraints' driving cell, as the views are written.
set file [open $func_sdc]
set text [read $file]
close $file
if {[regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "liberty-check: no driving cell line in $func_sdc"
}
set sdc [file rootname $::env(LIBERTY_FIGURES)].sdc
set file [open $sdc w]
puts $file "# Written by scripts/liberty_check.tcl from $func_sdc, with no driving cell on the clock ports"
puts -nonewline $file $text
close $file
read_sdc $sdc

# write_timing_model sets the derates aside, and the top's derates then apply to the view's arcs. The
# figures here leave them out too, so that a 5% derate is not counted twice.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {[info exists ::env(LIBERTY_WRITE)]} {
    write_timing_model -library_name kestrel_dbf_$corner -cell_name kestrel_dbf $::env(LIBERTY_WRITE)
}

proc ns {seconds} { return [format %.5f [sta::time_sta_ui $seconds]] }

set figures [open $::env(LIBERTY_FIGURES) w]
puts $figures "# kind port clock edge value_ns load_pf"
foreach clock [all_clocks] {
    puts $figures "period - [get_name $clock] - [get_property $clock period] -"
}

# inputs: setup and hold at the register, counted from the port
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} continue
    set worst [dict create]
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        # Reset ports end at recovery and removal checks under a set_max_delay, which count like setup and hold.
        if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk_edge] eq "NULL"} continue
        set side [$end min_max]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
            set kind setup
            set value [expr {$data - $latency + [$end margin]}]
        } else {
            set kind hold
            set value [expr {$latency - $data + [$end margin]}]
        }
        set edge [$end target_clk_edge]
        set key [list $kind [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
    }
    dict for {key value} $worst {
        lassign $key kind clock edge
        puts $figures "$kind [get_full_name $port] $clock $edge [ns $value] -"
    }
}

# clock insertion: earliest and latest arrival of each clock edge at the clock pins of registers and
# memories, with the edge unchanged on the way, as a view's min and max clock tree paths give it
set insertion [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
                if {($mark eq "^") != ($edge eq "rise")} continue
                set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                set key [list $side $clock $edge]
                if {![dict exists $insertion $key] || [tcl::mathfunc::$side $value [dict get $insertion $key]] != [dict get $insertion $key]} {
                    dict set insertion $key $value
                }
            }
            $paths finish
        }
    }
}
if {![dict size $insertion]} { error "liberty-check: no propagated clock reaches a register" }
dict for {key value} $insertion {
    lassign $key side clock edge
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $figures "insertion_$side $port $clock $edge [ns $value] -"
}

# outputs: latest clock-to-output at the constraint's load
foreach port [all_outputs] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set worst [dict create]
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 4] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} continue
        set value [$end data_arrival_time]
        set key [get_name $clock]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
    }
    dict for {clock value} $worst {
        puts $figures "output [get_full_name $port] $clock rise [ns $value] [format %.5f $load]"
    }
}
close $figures
puts "liberty-check: $corner figures written to $::env(LIBERTY_FIGURES)"
