# Release 1.3: release 1.2's final database with the metal fill that eco/fill.py found, as fill shapes
# of the database. Active fill has no layer here and goes into the GDS alone.
source $::env(FLOW_CONFIG)
set out $build_dir/final
file mkdir $out

read_db $start_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]] > 0} {
    puts "eco3: FAIL, the start database holds fill"
    exit 1
}

foreach name $::env(FILL_SHAPES) {
    set shapes [open $name]
    while {[gets $shapes line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            puts "eco3: FAIL, fill on $layer, which is no routing layer of the database"
            exit 1
        }
        odb::dbFill_create $block 0 0 $tech_layer $x1 $y1 $x2 $y2
        incr count($layer)
    }
    close $shapes
}
foreach layer [lsort [array names count]] {
    puts "eco3: $count($layer) fill shapes on $layer"
}
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
