# Scan flop swap, ahead of the power grid
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/scan
file mkdir $out

read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# OpenROAD's scan_replace crashes on this kit once the grid exists and swapMaster refuses masters with
# more pins, so each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $master]]
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $scan_flop_map]
        && [$master getName] ne $clock_gate_cell} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain left without scan"
if {$plain} { error "scan: flops without a scan twin" }

write_db $out/scan.odb
