# Layout picture of one stage's database
source $::env(FLOW_CONFIG)

# The image is only drawn inside a GUI session, so the script reruns itself there.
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
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach control $::env(PICTURE_HIDE) { gui::set_display_controls $control visible false }
}

# about 2000 pixels across the die unless PICTURE_PIXELS says otherwise
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
