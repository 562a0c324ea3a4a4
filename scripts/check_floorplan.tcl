# Floorplan, pin, grid and scan targets of kestrel_dbf, held against the placed database
# Run with openroad -exit from the project root. CHECK_CONFIG names the settings (default flow/config.tcl)
# and CHECK_TURN=1 turns the lane 0 buffer SRAM in memory before checking, as a known bad input.
# CHECK_RAIL=1 draws a Metal1 rail across it instead.
if {[info exists ::env(CHECK_CONFIG)]} {
    set ::env(FLOW_CONFIG) $::env(CHECK_CONFIG)
} elseif {![info exists ::env(FLOW_CONFIG)]} {
    set ::env(FLOW_CONFIG) flow/config.tcl
}
source $::env(FLOW_CONFIG)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} { return [ord::dbu_to_microns $value] }

# settings
set top_signal [lindex [split [join $signal_layers -] -] end]
if {$top_signal ne "Metal5"} { fail "signal layers end at $top_signal, not Metal5" }
if {$pin_layer_west_east ni {Metal2 Metal3 Metal4 Metal5} || $pin_layer_north ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin layers $pin_layer_west_east and $pin_layer_north must lie within Metal2 to Metal5"
}
if {$pin_halo > 20.0} { fail "pin-side halo $pin_halo um is over 20 um" }
if {$scan_chains != 8} { fail "$scan_chains scan chains configured, not 8" }

# utilization at the floorplan stage
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan/floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$used / $core_um2}]
puts [format "utilization at floorplan %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {[llength $core_size] == 0 && abs($utilization - $target_utilization) > 0.005} {
    fail [format "utilization %.2f%% is not the target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.01} { fail [format "core aspect %.3f is not %.2f" $ratio $aspect_ratio] }
odb::dbDatabase_destroy $floorplan_db

# placed design
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/place.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} { fail "no lane in [$inst getName]"; continue }
    set sram($master,$lane) $inst
}
if {[info exists ::env(CHECK_TURN)] && $::env(CHECK_TURN)} {
    puts "turning the lane 0 buffer SRAM to R0 as a bad input"
    $sram($buffer_sram,0) setPlacementStatus PLACED
    $sram($buffer_sram,0) setOrient R0
    $sram($buffer_sram,0) setPlacementStatus FIRM
}

# macros: count, orientation, grid, core and overlap
foreach master $sram_masters {
    foreach lane {0 1 2 3} {
        if {![info exists sram($master,$lane)]} { fail "$master for lane $lane is missing"; continue }
        set inst $sram($master,$lane)
        set want [expr {$lane % 2 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} { fail "[$inst getName] is [$inst getOrient], not $want" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { fail "[$inst getName] is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
    }
}
set keys [lsort [array names sram]]
foreach first $keys {
    foreach second $keys {
        if {[string compare $first $second] >= 0} continue
        set a [$sram($first) getBBox]
        set b [$sram($second) getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$sram($first) getName] overlaps [$sram($second) getName]"
        }
    }
}

# deck channels: buffer SRAMs face each other, trims face the same channel
foreach deck {0 1} {
    set lower [expr {2 * $deck}]
    set upper [expr {2 * $deck + 1}]
    if {![info exists sram($buffer_sram,$lower)] || ![info exists sram($buffer_sram,$upper)]} continue
    set bottom [[$sram($buffer_sram,$lower) getBBox] yMax]
    set top [[$sram($buffer_sram,$upper) getBBox] yMin]
    set channel($deck) [list $bottom $top]
    set width [microns [expr {$top - $bottom}]]
    if {abs($width - $deck_channel) > 10} { fail [format "deck %d channel is %.1f um, not about %.0f" $deck $width $deck_channel] }
    if {[[$sram($trim_sram,$lower) getBBox] yMax] != $bottom || [[$sram($trim_sram,$upper) getBBox] yMin] != $top} {
        fail "deck $deck trim SRAMs do not face the buffer channel"
    }
    set spine [microns [expr {[[$sram($trim_sram,$lower) getBBox] xMin] - [[$sram($buffer_sram,$lower) getBBox] xMax]}]]
    if {abs($spine - $spine_gap) > 5} { fail [format "deck %d spine gap is %.1f um, not %.0f" $deck $spine $spine_gap] }
}

# keep-outs: no standard cell inside a halo
foreach key $keys {
    set inst $sram($key)
    set box [$inst getBBox]
    set pin_up [expr {[$inst getOrient] eq "MX"}]
    set halo_low [ord::microns_to_dbu [expr {$pin_up ? $side_halo : $pin_halo}]]
    set halo_high [ord::microns_to_dbu [expr {$pin_up ? $pin_halo : $side_halo}]]
    set side [ord::microns_to_dbu $side_halo]
    set keep($key) [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $halo_low}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $halo_high}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach key $keys {
        lassign $keep($key) x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            if {$intruders < 5} { puts "  [$inst getName] inside the keep-out of [$sram($key) getName]" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders standard cells inside SRAM keep-outs" }

# pins: sides, layers and equal west and east offsets
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { fail "port $name has [llength $bpins] pins"; continue }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "port $name is on $layer" }
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    set want [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "north"}]
    if {$edge ne $want} { fail "port $name is on the $edge edge, not $want" }
    set centre_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set centre_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach name [array names centre_y s_axis_*] {
    regsub {^s_axis_} $name m_axis_ twin
    if {![info exists centre_y($twin)]} { fail "$twin is missing"; continue }
    if {$centre_y($name) != $centre_y($twin)} {
        fail [format "%s at %.3f um and %s at %.3f um differ" $name [microns $centre_y($name)] $twin [microns $centre_y($twin)]]
    }
    if {[regexp {tdata\[(\d+)\]} $name -> bit] && [info exists channel([expr {$bit / 48}])]} {
        lassign $channel([expr {$bit / 48}]) bottom top
        if {$centre_y($name) < $bottom || $centre_y($name) > $top} { fail "$name lies outside its lane's channel" }
    } elseif {[info exists channel(0)] && [info exists channel(1)] && [regexp {tvalid|tuser} $name]} {
        set strip_low [[$sram($buffer_sram,1) getBBox] yMax]
        set strip_high [[$sram($buffer_sram,2) getBBox] yMin]
        if {$centre_y($name) < $strip_low || $centre_y($name) > $strip_high} { fail "$name lies outside the central strip" }
    }
}
if {[info exists centre_x(clk_core)] && [info exists sram($trim_sram,3)]} {
    if {$centre_x(clk_core) < [[$sram($buffer_sram,3) getBBox] xMax] || $centre_x(clk_core) > [[$sram($trim_sram,3) getBBox] xMin]} {
        fail "clk_core is not above the spine"
    }
}

# supply: layers, pins and every SRAM supply pin on the grid
set supply_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
            if {$layer eq "TopMetal2"} { fail "[$net getName] has TopMetal2 shapes"; break }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin of [$net getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
if {$supply_pins == 0} { fail "the block has no supply pins" }

# Metal1 rails end short of every SRAM. CHECK_RAIL=1 draws one rail across the lane 0 buffer SRAM in
# memory first, as a known bad input.
if {[info exists ::env(CHECK_RAIL)] && $::env(CHECK_RAIL)} {
    puts "drawing a Metal1 rail across the lane 0 buffer SRAM as a bad input"
    set box [$sram($buffer_sram,0) getBBox]
    set rail [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $rail [$tech findLayer Metal1] [$box xMin] [expr {[$box yMin] + 5000}] [$box xMax] \
        [expr {[$box yMin] + 5440}] STRIPE
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} continue
            foreach key $keys {
                set box [$sram($key) getBBox]
                if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin]
                    && [$shape yMin] < [$box yMax]} {
                    incr crossing
                    break
                }
            }
        }
    }
}
if {$crossing} { fail "$crossing Metal1 supply shapes overlap an SRAM" }
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$floating < 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            incr floating
        }
    }
}
if {$floating} { fail "$floating supply pins are not connected" }
foreach key $keys {
    set inst $sram($key)
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set reached 0
        set pin_boxes [lmap shape [$iterm getGeometries] { lindex $shape 1 }]
        foreach swire [[$iterm getNet] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via_master [$shape getTechVia]
                if {$via_master eq "NULL"} { set via_master [$shape getBlockVia] }
                if {[[$via_master getBottomLayer] getName] ne "Metal4"} continue
                set via $shape
                foreach rect $pin_boxes {
                    if {[$via xMin] >= [$rect xMin] && [$via xMax] <= [$rect xMax] && [$via yMin] >= [$rect yMin]
                        && [$via yMax] <= [$rect yMax]} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} { fail "[$inst getName]/[[$iterm getMTerm] getName] has no via to the Metal5 straps" }
    }
}

# scan chains: count, one clock each, every scan flop, no chain ending on a synchronizer's first stage
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} { return "" }
        set net [[$driver findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

# Repair may buffer a chain net, so sinks and the scan_out port are followed through buffers.
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_sinks $next] }
        }
    }
    return $found
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && [reaches_port $next $port]} { return 1 }
        }
    }
    return 0
}

set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { fail "scan_in\[$index\] is missing"; continue }
    set net [$port getNet]
    set members {}
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] > 1} { fail "chain $index forks at [$net getName]" }
        if {[llength $sinks] == 0} break
        set next [lindex $sinks 0]
        lappend members $next
        if {[llength $members] > $scan_flops} { fail "chain $index loops"; break }
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $members] == 0} { fail "chain $index is empty"; continue }
    if {![reaches_port $net "scan_out\[$index\]"]} { fail "chain $index does not reach scan_out\[$index\]" }
    set roots [lsort -unique [lmap flop $members { clock_root [[$flop findITerm CLK] getNet] }]]
    if {[llength $roots] != 1 || [lindex $roots 0] eq ""} { fail "chain $index is clocked by {$roots}" }
    if {[string match *stage1* [[lindex $members end] getName]]} {
        fail "chain $index ends on the synchronizer stage [[lindex $members end] getName]"
    }
    set length([lindex $roots 0],$index) [llength $members]
    incr chained [llength $members]
    puts "scan chain $index: [llength $members] flops on $roots"
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on a chain" }
foreach clock {clk_core pclk} {
    set lengths [lmap key [array names length $clock,*] { set length($key) }]
    if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "$clock chains are unbalanced: $lengths"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
