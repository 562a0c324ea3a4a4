# Spare cell file for a metal-only fix: every spare of the final database with its cell, place and
# cluster, and the tie net on each input
source $::env(FLOW_CONFIG)
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/final/final.odb"}]
set out_file [expr {[info exists ::env(SPARE_FILE)] ? $::env(SPARE_FILE) : "$build_dir/views/${design}_spares.txt"}]
read_db $database
set block [ord::get_db_block]
proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}_(.+)_(\\d+)_(\[a-z0-9\]+)\$" $name -> region number kind]} continue
    set box [$inst getBBox]
    set inputs {}
    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![string match tie* $kind]} { set state used }
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "${spare_prefix}_*_tie*" [[$driver getInst] getName]]} { set state used }
        lappend inputs [[$iterm getMTerm] getName]=[$net getName]
    }
    lappend rows [list $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] \
        ${region}_$number $kind $state [expr {[llength $inputs] ? [join $inputs ,] : "-"}]]
}
if {![llength $rows]} { error "spare-file: no spare cells in $database" }
file mkdir [file dirname $out_file]
set file [open $out_file w]
puts $file "# Spare cells of $design, written by eco/spare_file.tcl from [file tail [file dirname [file dirname $database]]]/final."
puts $file "# Each cluster is named <region>_<number>. A free spare has its inputs tied through its cluster's own"
puts $file "# tie cells (kinds tielo* and tiehi) and its output open; a used one is part of a fix, and its inputs"
puts $file "# name the fix's nets. Locations are the lower-left corners in um."
puts $file "# name cell x y orientation cluster kind state inputs"
foreach row [lsort -index 0 $rows] { puts $file [join $row " "] }
close $file
puts "spare-file: [llength $rows] spares written to $out_file"
