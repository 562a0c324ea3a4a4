# Release 1.3's fill joined to VSS in a copy of the final database, for extraction only. Floating fill
# couples a wire to ground through the fill's own capacitance, so grounded fill bounds what it adds.
source $::env(FLOW_CONFIG)
read_db $::env(FILL_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]

# Active fill lies under every wire layer and is left out.
set count 0
set base 0
foreach name $::env(FILL_SHAPES) {
    set shapes [open $name]
    while {[gets $shapes line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            incr base
            continue
        }
        odb::dbSBox_create $ground $tech_layer $x1 $y1 $x2 $y2 STRIPE
        incr count
    }
    close $shapes
}

puts "fill-bound: $count fill shapes joined to VSS, $base base-layer shapes left out"
write_db $::env(FILL_BOUND_DB)
