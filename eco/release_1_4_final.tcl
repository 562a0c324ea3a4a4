# Release 1.4's final database from the routed DEF, with the regenerated metal fill as fill shapes
source $::env(FLOW_CONFIG)
set out $::env(ECO4_FINAL)
file mkdir $out
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(ECO4_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Masters with a clock pin are sequential, as linking a netlist marks them. A database read from DEF
# has no such mark, and the own checks find the registers by it.
foreach lib $liberty(slow) { read_liberty $lib }
set sequential 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pin [get_lib_pins -quiet */[$master getName]/*] {
            if {[get_property $pin is_clock]} {
                $master setSequential 1
                incr sequential
                break
            }
        }
    }
}
puts "eco4: $sequential masters marked sequential"

# The spares that the fix leaves free and their tie nets stay out of every later repair, as in
# release 1.2. DEF carries no such mark.
set used [dict create]
set file [open $::env(ECO4_USED)]
while {[gets $file line] >= 0} {
    if {![string match "#*" $line]} { dict set used [lindex $line 0] 1 }
}
close $file
set free 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}_*" [$inst getName]] || [dict exists $used [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
}
puts "eco4: [dict size $used] spares used, $free left free"

set count() 0
foreach name $::env(FILL_SHAPES) {
    set shapes [open $name]
    while {[gets $shapes line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            puts "eco4: FAIL, fill on $layer, which is no routing layer of the database"
            exit 1
        }
        odb::dbFill_create $block 0 0 $tech_layer $x1 $y1 $x2 $y2
        incr count($layer)
    }
    close $shapes
}
unset count()
foreach layer [lsort [array names count]] {
    puts "eco4: $count($layer) fill shapes on $layer"
}
check_placement

set name [file tail $out]
write_db $out/$name.odb
write_def $out/$name.def
write_verilog -remove_cells $fill_cells $out/$name.v
