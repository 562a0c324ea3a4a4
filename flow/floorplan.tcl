# Outline, rows, tracks, SRAM decks, halos and pins
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/floorplan
file mkdir $out

read_verilog $build_dir/synth/synth.v
link_design $design
set block [ord::get_db_block]

# outline from the utilization rule
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_height [ord::dbu_to_microns [$found getHeight]]
        set site_width [ord::dbu_to_microns [$found getWidth]]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_height * $aspect_ratio}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The core origin sits on the row and track grid, so every macro offset below stays on it too.
set core_x [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# SRAMs by master and lane
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: no lane number in SRAM instance [$inst getName]"
    }
    set sram($master,$lane) $inst
}
foreach master $sram_masters {
    foreach lane {0 1 2 3} {
        if {![info exists sram($master,$lane)]} { error "floorplan: no $master for lane $lane" }
    }
}
set buffer_width [ord::dbu_to_microns [[$sram($buffer_sram,0) getMaster] getWidth]]
set buffer_height [ord::dbu_to_microns [[$sram($buffer_sram,0) getMaster] getHeight]]
set trim_width [ord::dbu_to_microns [[$sram($trim_sram,0) getMaster] getWidth]]
set trim_height [ord::dbu_to_microns [[$sram($trim_sram,0) getMaster] getHeight]]

# Deck sizes are rounded up to whole rows, so the channel and strip edges fall on row boundaries.
proc rows_up {length} {
    upvar row_height row_height
    return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}
proc sites_up {length} {
    upvar site_width site_width
    return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
set buffer_rows [rows_up $buffer_height]
set channel [rows_up $deck_channel]
set deck_height [expr {2 * $buffer_rows + $channel}]
set trim_x [expr {$core_x + [sites_up [expr {$buffer_width + $spine_gap}]]}]
set east_width [expr {$core_width - ($trim_x - $core_x) - $trim_width}]
set strips [expr {$core_height - 2 * $deck_height}]
if {$strips < $central_strip_min + $north_strip_min || $east_width < 0} {
    error [format "floorplan: core %.1f x %.1f um leaves %.1f um for the strips and %.1f um east of the trims" \
        $core_width $core_height $strips $east_width]
}
set central_strip [rows_up [expr {$strips / 2}]]

# Lanes 0 and 2 are mirrored so their pins face up into the deck channel, lanes 1 and 3 face down.
set deck_base(0) $core_y
set deck_base(1) [expr {$core_y + $deck_height + $central_strip}]
foreach lane {0 1 2 3} {
    set deck [expr {$lane / 2}]
    if {$lane % 2 == 0} {
        set orient MX
        set buffer_y $deck_base($deck)
        set trim_y [expr {$buffer_y + $buffer_height - $trim_height}]
    } else {
        set orient R0
        set buffer_y [expr {$deck_base($deck) + $buffer_rows + $channel}]
        set trim_y $buffer_y
    }
    foreach {master x y} [list $buffer_sram $core_x $buffer_y $trim_sram $trim_x $trim_y] {
        set inst $sram($master,$lane)
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
    }
}

# The two root clock gates sit in the central strip beside the spine, where the clock trunk ends.
set spine_centre [expr {($core_x + $buffer_width + $trim_x) / 2}]
set gate_y [ord::microns_to_dbu [expr {$core_y + $deck_height + floor($central_strip / 2 / $row_height) * $row_height}]]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $gate_y} { set gate_orient [$row getOrient] }
}
set gate_x [expr {$spine_centre - 10}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    if {![regexp {u_(path|bank)_gate} [$inst getName]]} continue
    $inst setOrient $gate_orient
    $inst setLocation [ord::microns_to_dbu [expr {round($gate_x / $site_width) * $site_width}]] $gate_y
    $inst setPlacementStatus FIRM
    set gate_x [expr {$gate_x + 20}]
}

# Rows under the SRAMs and their side halos are removed, so that the Metal1 rails of the power grid stop
# short of each SRAM instead of crossing it.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# halos as hard blockages
foreach key [array names sram] {
    set box [$sram($key) getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {[$sram($key) getOrient] eq "MX"} {
        set below $side_halo
        set above $pin_halo
    } else {
        set below $pin_halo
        set above $side_halo
    }
    set x1 [expr {max($core_x, $x1 - $side_halo)}]
    set x2 [expr {min($core_x + $core_width, $x2 + $side_halo)}]
    set y1 [expr {max($core_y, $y1 - $below)}]
    set y2 [expr {min($core_y + $core_height, $y2 + $above)}]
    odb::dbBlockage_create $block {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
}

# The spine beside the SRAM rows carries the clock trunk and the north-south control wiring, so it
# gets a soft blockage that keeps the placer out and still lets repair buffers in.
foreach deck {0 1} {
    foreach {bottom top} [list $deck_base($deck) [expr {$deck_base($deck) + $buffer_rows}] \
        [expr {$deck_base($deck) + $buffer_rows + $channel}] [expr {$deck_base($deck) + $deck_height}]] {
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu [expr {$core_x + $buffer_width + $side_halo}]] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu [expr {$trim_x - $side_halo}]] [ord::microns_to_dbu $top]]
        $blockage setSoft
    }
}

# The strips west of the spine hold no cells. A cell there would join the two decks, or a deck and the
# north strip, straight across an SRAM row, which has no vertical tracks, and the router would either
# overflow there or detour through the spine anyway.
set spine_left [expr {$core_x + $buffer_width + $side_halo}]
foreach {bottom top} [list [expr {$core_y + $deck_height}] [expr {$core_y + $deck_height + $central_strip}] \
    [expr {$core_y + 2 * $deck_height + $central_strip}] [expr {$core_y + $core_height}]] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $spine_left] [ord::microns_to_dbu $top]
}

# pins
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
proc bus_bits {pattern} {
    upvar ports ports
    set bits [lsearch -all -inline -glob $ports $pattern]
    return [lsort -dictionary $bits]
}

# Spread pins evenly between two offsets on one edge, snapped to that layer's tracks. Each pin is 0.8 um
# long, so that it meets the minimum metal area of 0.144 um2 (M2.d, M3.d) even where the wire that
# reaches it is short.
proc place_group {names edge layer low high} {
    upvar die_width die_width die_height die_height track_pitch_x track_pitch_x track_pitch_y track_pitch_y
    set count [llength $names]
    if {$count == 0} return
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set offset [expr {$low + $index * $step}]
        if {$edge in {west east}} {
            set offset [expr {round($offset / $track_pitch_y) * $track_pitch_y}]
            set x [expr {$edge eq "west" ? 0 : $die_width}]
            place_pin -pin_name $name -layer $layer -location [list $x $offset] -pin_size {0.8 0.2} \
                -force_to_die_boundary
        } else {
            set offset [expr {round($offset / $track_pitch_x) * $track_pitch_x}]
            place_pin -pin_name $name -layer $layer -location [list $offset $die_height] -pin_size {0.2 0.8} \
                -force_to_die_boundary
        }
        incr index
    }
}

# West and east edges, lane by lane within its deck channel
foreach lane {0 1 2 3} {
    set deck [expr {$lane / 2}]
    set channel_low [expr {$deck_base($deck) + $buffer_rows + $pin_halo}]
    set half [expr {($channel - 2 * $pin_halo) / 2}]
    set low [expr {$channel_low + ($lane % 2) * $half + 0.1 * $half}]
    set high [expr {$low + 0.8 * $half}]
    set bits {}
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} { lappend bits $bit }
    place_group [lmap bit $bits { string cat s_axis_tdata\[$bit\] }] west $pin_layer_west_east $low $high
    place_group [lmap bit $bits { string cat m_axis_tdata\[$bit\] }] east $pin_layer_west_east $low $high
}
set strip_low [expr {$core_y + $deck_height}]
set low [expr {$strip_low + 0.25 * $central_strip}]
set high [expr {$strip_low + 0.75 * $central_strip}]
place_group [concat s_axis_tvalid [bus_bits {s_axis_tuser*}]] west $pin_layer_west_east $low $high
place_group [concat m_axis_tvalid [bus_bits {m_axis_tuser*}]] east $pin_layer_west_east $low $high

# North edge: BIST at the west side of the spine, clocks and resets over it, APB and scan further east.
# The BIST bus reaches all eight SRAMs through the spine, so its registers belong at the spine's top.
place_group clk_core north $pin_layer_north $spine_centre $spine_centre
set bist [concat bist_en [bus_bits {bist_sel*}] bist_a_men bist_a_wen bist_a_ren [bus_bits {bist_a_addr*}] \
    [bus_bits {bist_a_din*}] bist_b_men bist_b_ren [bus_bits {bist_b_addr*}] [bus_bits {bist_a_dout*}] \
    [bus_bits {bist_b_dout*}]]
place_group $bist north $pin_layer_north [expr {$spine_left - 80}] [expr {$spine_centre - 8}]
place_group {core_rst_n frame_sync} north $pin_layer_north [expr {$spine_centre + 10}] [expr {$spine_centre + 20}]
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits {apb_paddr*}] [bus_bits {apb_pwdata*}] \
    [bus_bits {apb_prdata*}] apb_pready apb_pslverr]
set apb_low [expr {$spine_centre + 60}]
place_group $apb north $pin_layer_north $apb_low [expr {$apb_low + 0.4 * $core_width}]
set scan [concat scan_en test_mode [bus_bits {scan_in*}] [bus_bits {scan_out*}]]
set scan_low [expr {$apb_low + 0.4 * $core_width + 40}]
place_group $scan north $pin_layer_north $scan_low [expr {$scan_low + 100}]

foreach port $ports {
    if {[llength [[$block findBTerm $port] getBPins]] == 0} { error "floorplan: port $port has no pin" }
}

write_db $out/floorplan.odb
