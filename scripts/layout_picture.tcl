# Layout picture of a database for runs/ (openroad -no_init, under a display)
# PICTURE_ROUTING=1 shows the signal wiring as well

# The view renders only inside the GUI's event loop, so the script reads the
# database and then sources itself again there.
if {![info exists ::picture_in_gui]} {
  read_db $::env(PICTURE_DB)
  set ::picture_in_gui 1
  gui::show "source [info script]" false
  exit
}

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
set resolution [expr {$width / $::env(PICTURE_PIXELS)}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(PICTURE_PNG)
