# Layout picture of an ECO's database with its new cells highlighted
# PICTURE_MATCH and PICTURE_ZOOM_MATCH are the regular expressions of the highlighted cells and of those
# that the second picture frames; both default to release 1.1's patch.
source $::env(FLOW_CONFIG)

if {![gui::enabled]} {
    read_db $::env(PICTURE_DB)
    gui::show "source [info script]" false
    exit
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach control $::env(PICTURE_HIDE) { gui::set_display_controls $control visible false }
set block [ord::get_db_block]
set match [expr {[info exists ::env(PICTURE_MATCH)] ? $::env(PICTURE_MATCH) : {^eco1_(lane|bist)}}]
set zoom_match [expr {[info exists ::env(PICTURE_ZOOM_MATCH)] ? $::env(PICTURE_ZOOM_MATCH) : {^eco1_lane0_}}]
foreach inst [$block getInsts] {
    if {[regexp $match [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
}
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000}]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)

# The new cells are a few microns wide, so a second picture shows the area around some of them.
set x_low 1e9
set y_low 1e9
set x_high 0
set y_high 0
foreach inst [$block getInsts] {
    if {![regexp $zoom_match [$inst getName]]} continue
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [ord::dbu_to_microns [$box xMin]])}]
    set y_low [expr {min($y_low, [ord::dbu_to_microns [$box yMin]])}]
    set x_high [expr {max($x_high, [ord::dbu_to_microns [$box xMax]])}]
    set y_high [expr {max($y_high, [ord::dbu_to_microns [$box yMax]])}]
}
set margin 20.0
gui::set_display_controls "Nets/*" visible false
save_image -area [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] \
    -resolution 0.1 $::env(PICTURE_ZOOM_PNG)
