# layout picture: macros, cells and pins, without the power grid and taps; with PICTURE_ROUTING=1
# the signal and clock wires are drawn too
read_db $::env(PICTURE_ODB)
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING) eq "1"}]
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible $routing
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.12 $::env(PICTURE_PNG)
} false
